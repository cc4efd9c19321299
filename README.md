# Positano-GP slice

Positano-GP is one slice of a four-dimension grid partitioner, implemented on
ASAP7 at 1.125 GHz (core clock 0.888 ns). Tuples arrive four to a beat on a
512-bit stream. Four dimension partitions search each key coordinate against 63
programmable splitters, the top joins the four interval indices into an 8-bit
cell number, and the buffer partition collects the tuples of each of the 256
cells in eight SRAM banks. Each full 64-byte line leaves on a 512-bit stream
tagged with its cell. A register port on its own 250 MHz clock sets the field
widths and splitters, starts a drain and reads status and counters.

![Routed top level](doc/img/pgp_top_small.png)

The design is hardened in three levels: the top `pgp_top`, four copies of the
dimension partition `pgp_dim` and one buffer partition `pgp_buf` with its eight
`fakeram_256x128` SRAMs. The specification is in `doc/` (start with its
index), the runs and their records are in `runs/`.

## Status

**Release 1.5 is the present design, and it is signed off: SIGNOFF PASS
at all six configurations, and at the release bars (`--release`) of all
six.** It mends four defects of release 1.4's
register handshake in the top, in the RTL shared by revisions A, A1 and B:
reg_ack leaves the port side from cfg_clk registers alone, so a core reset
lowers it at a cfg_clk edge, and the port side follows what the host's
register took. reg_ack is low from the first cfg_clk edge after core_rst_n
falls (the second within the capture window) until the reset ends, and an
access is complete once the host has taken reg_ack high. The interface
specification's sections "Register port" and "Core reset" and the design
specification's "Resets" and "Register handshake" describe the rule, the
specification's testbench checks it, and the run records "Release 1.5"
and "Release 1.5 sign-off" give the mend, its tests and the runs.

Release 1.5 was judged in one clean clone of commit 018b4cc, laid beside
the specification's lock with an empty build folder, by one `make signoff
THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`, which ended with exit 0
after 174 minutes (runs W79 to W84 and the own checks K16 and K17), and
then by the release bars of all six configurations in the same clone (W85
to W90). Figures below come from those runs unless a
row says otherwise; their excerpts, own check reports and recorded figures
are in `runs/signoff/` (the key lines of each whole run, with its three
worst setup paths at SS and hold paths at FF in each mode),
`runs/checks/` and `runs/signoff.csv`, committed in a1d825f. The commits
after 018b4cc add the excerpts and records of those runs and change
documents alone. The layouts of every level equal those of the release 1.5
runs of commit 5081d25 (W67 to W72) byte for byte, since no RTL,
constraint or flow input changed; those of `pgp_dim`, `pgp_buf` and ECO 1
equal releases 1.3 and 1.4 as well. `make handoff` wrote the hand-off views
of revisions A, A1 and B from the same layouts (run H6, in the working
checkout, whose layouts equal these byte for byte), and each of the 18
stand-alone SDC files read back with the same endpoints, timed ports and
slack.

Earlier releases stay rebuildable: check out the commit named in a clean
clone with an empty build folder and run `make signoff THREADS=8`. Release
1.4 (commit 10e27c3, layouts of commit 77323df, judged in runs W58 to W66)
mended three earlier defects of the handshake. Release 1.3 (commit
d8c3de3, judged in runs W46 to W57) recovered release 1.2's hold buffers
(run records "hold repair recovered" and "hold cells of release 1.3").
Release 1.2 (the layouts of commit cba10c9, judged in runs W26 to W37) is
rebuilt from commit 35407f6, whose flow gives those layouts byte for byte,
and release 1.1 (commit 823d4d1) from the flow of commit 1056107.

Release 1.2 added spare cells to the base of every level
(`flow/stages/spares.tcl`; "Positano-GP slice: floorplan", section "Spare
cells", and "Positano-GP slice: spare cell map"): 13, 78 and 24 groups of
16 cells, 2.0% of each level's cells. It made the stall status a metal-only
change on the top's spares as revision A1, and built revision B on the new
base; releases 1.3 to 1.5 make all three again on their own base.

**Revision A** gives **SIGNOFF PASS** at `pgp_dim` (W79), `pgp_buf` (W80)
and `pgp_top` (W81), and at the release bars (W88, W89, W85), and every own
check passes (K16), the target check included: clock skew at SS is 11.9,
20.5 and 21.1 ps against 30 ps (the last over the whole hierarchy), and the
15 core scan chains hold 2,268 to 2,282 flops (0.61% apart).

**Revision A1** (revision A with the stall status, wired in metal alone on
47 of the top's 384 spare cells) gives **SIGNOFF PASS** at `pgp_top-reva1`
(W82), with the partitions of revision A, and at its release bars (W86).
No cell is added, moved, resized or removed, fill and taps included
(sign-off's frozen check with `base_layers`, and
`eco/metal/base_check.py`), the power grid and the M8 and M9 layers are
unchanged, and the netlist is proved equivalent to the A1 RTL. Every own
check on revision A1 passes (K16). Stages and figures are in
"Positano-GP slice: revision B RTL", section "Revision A1: the stall status
in metal", and in the run record "Revision A1, the stall status in metal".

**Revision B** (both late changes) gives **SIGNOFF PASS** at
`pgp_buf-eco1` (W83) and `pgp_top-revb` (W84), with `pgp_dim` of revision
A, and at the release bars (W90, W87). ECO 1 adds 245 cells to `pgp_buf`
(154 from the patch and 91 buffers of its timing repair), and the top of
revision B is the layout of revision A1. Both ECO netlists are proved
equivalent to the patched RTL. Every own check on revision B passes (K17).

**RTL freeze.** The RTL was frozen at commit d7364c4, and has changed
since only by the handshake mends of release 1.4 (commit 132c504) and
release 1.5 (commit f1c94da), both in `pgp_top` and `pgp_ctrl_port`. The outlines derived
from its synthesis are frozen with it (`pgp_dim` core 59.832 x 59.94 um,
`pgp_buf` core 251.1 x 185.22 um, the top an L in a 354.24 x 309.42 um
box), are goals of the specification's limits, and the floorplan check
fails a layout whose core differs. The ninth `pgp_buf` scan chain
(`BUF_CHAINS` 9) changed only the test structure after the freeze.

Closed:

- Specification, interface, design review, reference and cycle model, RTL
  of every unit at full size (SPLITTERS = 63) and a top-level testbench
  written from the specification (twelve runs).
- Every level placed, clock-tree built, routed, filled and streamed to GDS,
  with scan chains stitched by location and the partitions merged at the
  top (run records "Clock structure" and "Clock trim").
- Spare cells in every level's base, placed by query after global
  placement in every row region, denser near control logic, fixed,
  dont-touch, spare flops on ungated `core_clk` leaves and in the chains
  (run record "Spare cells in revision A").
- Revision A signed off in full in release 1.5 (W79 to W81, the release
  bars W85, W88 and W89, and the own checks K16), with mutants at 28 of 30 (19 of 20 in control logic) at
  `pgp_dim`, 29 of 30 (20 of 20) at `pgp_buf` and 29 of 30 (18 of 20) at
  the top, and coverage 100% of lines and branches at both partitions and 99.78% of
  lines and 99.62% of branches at the top.
- Revision A1 as a metal-only ECO stage (`make eco`, `eco/metal.mk`): the
  patch logic is mapped onto the spare kinds alone and proved, each cell is
  assigned to the nearest free spare of its kind, the four new loads on
  nets under 200 ps of setup slack (`tin_valid` among them) are taken
  through spare buffers at the tap, and only the touched nets are routed
  again, with every cell locked. Its record is the run record "Revision A1,
  the stall status in metal". Release 1.5 made it again by the same stages
  on its own top (47 spares, no cell added), signed off in W82 and W86, with
  mutants of the A1 RTL at 29 of 30 (18 of 20 in control logic) and coverage at 99.79% of
  lines, and every own check passes on it (K16).
- Revision B on the release 1.5 base: ECO 1 on `pgp_buf` (245 cells,
  equivalent to the patched RTL, its layout that of release 1.3 byte for
  byte), the top of revision B taken from revision A1, both configurations
  signed off (W83, W84, W87, W90), with mutants of the patched RTL at 29 of 30 (20 of 20) at ECO 1 and 29 of
  30 (18 of 20) at the top, and
  every own check passing on revision B (K17: flat +21.0 / +4.5 ps, skew
  20.5 ps in `pgp_buf` and 21.1 ps over the hierarchy, chains 0.70% apart,
  the register handshake check).
- Power grid unchanged in every ECO (`eco/layout/check_grid.py`, a step of
  each ECO stage, bad case in `tests/cases/bad_grid/`), and the top's M8
  and M9 held by the frozen tables of revisions A1 and B.
- Design review case S4 measured on the design: a monitor bound into the
  allocator's RTL fails a run when lane 3 loses its bank grant more than 11
  cycles in a row (at most 4 on the patched RTL; 48 on the faulty
  allocator `shared_clear`, which fails). Case R11 (spares near the tuple
  input) is covered by the spare map and revision A1.
- Own checks, each seen to fail on its case in `tests/cases/`: scan shift
  through every chain, X after reset in RTL and netlist, reset synchronizer
  outputs reaching only a register stage of their clock in the synthesized
  top, resets changing only at clock edges at the register handshake in
  the bench's reset runs, the register handshake against core resets
  with a host behind board delays and forced captures
  (`check-handshake`), flat timing across
  the hierarchy at SS and FF in both modes, the reset gate of `reg_ack`,
  SLVT share, utilization, channels, notch, latency, skew, chain balance,
  the floorplan and scan structure, the power grid of an ECO, the base
  layers of a metal-only ECO, and the worst paths of the sign-off excerpts.
- Hand-off views of revisions A, A1 and B (`make handoff`, run H6 on the
  release 1.5 layouts), all 18 stand-alone SDC files
  read back with the same endpoints, timed ports and slack; pin order
  tables in `doc/pins/` (no pin has moved since release 1.1); the register
  map of each revision and the spare pool left for later changes in
  "Positano-GP slice: integration notes".

- Release 1.3's hold work, on every level: the causes of release 1.2's
  10,937 hold buffers measured on its layouts (`scripts/hold_causes.py`),
  the repair moved to global routes with estimates from the extraction
  rules and the kit's hold cells, partition input budgets at 20 ps, and
  3,519 hold cells in the result, with the power share of hold cells and
  repair buffers per level (`scripts/power_share.py`); every target of the
  release is met (see "Targets of release 1.3").
- The faulty-RTL cases of revisions A1 and B declared as sign-off faults
  of the configurations whose benches must catch them, each seen caught
  by a faults run; excerpts name every uncommitted file.
- Release 1.4's handshake mend in the RTL of every revision: an access
  whose reg_ack the host has seen ends at a core reset (state COMPLETE)
  and is neither carried out nor acknowledged again; the outputs of the
  reset synchronizers reach the handshake through one register of the
  reading clock. The specification's bench with its held-request trial
  (reg_req held 1 to 16 cycles after reg_ack into a core reset) fails on
  the RTL before the mend for holds of 8 and more and passes after it, on
  revisions A and B; the reset reach and reset edge checks fail on the RTL
  before the mend (231 flops reached through logic; changes between edges
  in all four reset runs) and pass after it.
- Release 1.5's handshake mend in the RTL of every revision: reg_ack
  leaves the port side from cfg_clk registers alone, a core reset lowers it
  at a cfg_clk edge, and the port side follows what the host's register
  took: a request whose reg_ack the host has not taken is carried out after
  the reset, one whose reg_ack it has taken is complete, and COMPLETE is
  entered only while reg_req is high. On release 1.4's RTL the
  specification's bench fails its reset_sweep run (172 errors: hangs,
  reg_ack rising again or between edges, wrong WIDTHS after a reset; V15)
  and `check-handshake` fails with hangs, second acknowledges and wrong
  data (396 and 1,181 errors); on the mended RTL both pass, the bench's
  twelve runs at every configuration and `check-handshake` 768 trials at
  cfg_clk 4.0 and 10.582 ns. An independent review bench outside the
  project (V14, 51 random runs at cfg_clk 4.0 to 40 ns) found no break of
  the new rule.
- CI runs sign-off's lock, design, bench, coverage and mutants checks on
  all three levels, side by side on five cores each, and the register
  handshake check after the reset checks. `.ci/run` in a clean clone of
  commit 018b4cc with an empty HOME, pinned to five cores beside the
  release run, passed in 1,477 s (run C6); on the whole machine it was not
  timed.
- The revision B and A1 testbench on faulty copies of the patched RTL
  (`make eco-tb-cases`, V16, in the working checkout): the patched and A1
  RTL pass every run, and each of the seven faulty cases fails the run
  that must catch it.

Open:

- Found by an independent review (V14), and left as it is, since the
  change of release 1.5 was held to the defects it mends: a port reset
  drops a raised request only when the host lowers reg_req while cfg_rst_n
  is low. A host that keeps reg_req high through a port reset, after it has
  taken reg_ack, gets the access carried out and acknowledged again after
  the reset. The interface specification says that the host must raise
  reg_req again after a port reset, but not that it must hold reg_req low
  during it; the specification's bench lowers it.
- Found by reasoning and not simulated with delays: where the port side's
  reg_ack register rises at the cfg_clk edge at which its registered view
  of the core reset falls, the AND at the pin can pass a pulse of the two
  registers' clock-to-output difference. The pulse ends tens of
  picoseconds after the edge, long before the host's next edge, so the
  host's register never takes it, but reg_ack is not free of hazards at
  that edge.
- The top's setup slack at SS is +38.6 ps at sign-off (W81), against +71.4
  ps in release 1.4 and the bar of release 1.3's targets (no level lower
  than release 1.2 by over 5 ps, +56.3 ps for the top), which it misses.
  The worst path, tin_valid into a lane_valid register of the tuple input,
  now carries 105 ps of hold cells from the input ports' hold repair; the
  statement of work's bar (WNS at least 0) is met. No attempt was made to
  win the figure back in release 1.5, which was held to the defects it
  mends.
- Not run on release 1.5: the power shares of hold cells, and the reset
  edge check on revisions A1 and B (its make target and CI run revision A's
  RTL; `check-handshake` runs on revisions A1 and B among their own
  checks).
- Hold margin in `pgp_buf` is +4.5 ps at sign-off (W80, the layout of
  release 1.3; +4.7 ps in release 1.2), beside the 8 ps hold uncertainty
  that it adds to. On the extracted layout 165 of its endpoints lie under the repair's
  14 ps margin, the worst at 7.4 ps, since the estimate there proved up to
  8.3 ps optimistic (run record "hold cells of release 1.3").
- Skew at FF has no target and stands at 25.6 ps in `pgp_buf` and 26.9 ps
  over the hierarchy in release 1.5 (37.1 ps in release 1.4). The clock
  trims are made at SS, where the hierarchy reads 21.1 ps.
- The top's input ports hold 1,430 of its 1,487 hold cells (1,532 of
  1,712 in release 1.4), because the tuple inputs' budgets count from a
  reference register without common-path credit, which the budgets keep.
- ECO 1 on the release 1.2 base took 263 of its 300 cells; on the release
  1.3 to 1.5 base it takes 245 (154 from the patch and 91 of its repair).
- The patch search chooses its cuts by the endpoints that agree over random
  states; the proofs and eqcheck decide, but the search does not prove its
  cuts complete.
- The S4 monitor runs in the project's simulator on the RTL alone, since
  sign-off's bench may not reach inside the design and a netlist keeps
  neither net. Sign-off's faults check plants each faulty-RTL case (the
  promoted-lane and promotion-order faults, `shared_clear` through `make
  eco-loss-monitor`, the non-sticky STALL bit) and sees it caught; CI does
  not run them.

## Pending items

`signoff/pending` is empty: no sign-off item of any configuration stands
open.

## Targets and results

The table below holds the targets of the statement of work against the
measured figures of release 1.5 (runs W79 to W84 and the own checks K16 and
K17 of the same `make signoff`, commit 018b4cc). Slack is sign-off's, with
extracted parasitics, 5% OCV and the uncertainties of the specification, at
SS 0.63 V 100 C for setup and at SS and FF for hold. Flat figures are the
project's check over the whole hierarchy. Every figure that depends on an
SRAM rests on its typical-only view and is an estimate. Utilization by the
project's check (`scripts/check_targets.py`) is the area of the logic cells
and SRAMs over the core, with fill, tap and decap cells left out, while
sign-off's `utilisation_pct` counts the tap cells as well.

| Target | Required | Revision A | Revision A1 | Revision B | State |
|---|---|---|---|---|---|
| Core clock 1.125 GHz, setup at SS | WNS >= 0 | pgp_dim +95.0 ps, pgp_buf +30.2 ps, top +38.6 ps; flat +19.5 ps | top +33.2 ps; flat +19.5 ps | pgp_buf +34.9 ps, top +33.2 ps; flat +21.0 ps | met |
| Hold at SS and FF | WNS >= 0 | pgp_dim +14.1 ps, pgp_buf +4.5 ps, top +11.7 ps; flat +7.4 ps at FF | top +11.7 ps; flat +7.4 ps at FF | pgp_buf +4.0 ps, top +11.7 ps; flat +4.5 ps at FF | met |
| Configuration clock 250 MHz, scan shift 200 MHz | constrained, met | both clocks in the functional mode, all clocks at 5 ns in shift mode | the same | the same | met |
| Throughput on uniform keys | >= 2.5 tuples a cycle | 2.77 (sign-off bench figure); 2.81 (cycle model) | 2.77 | 2.74 (sign-off bench figure) | met |
| Key in to index out | <= 9 cycles | 9 (DIM_LATENCY, counted in the final netlist) | 9 | 9 | met |
| Starting utilization | 50% / 46% | 49.89% / 45.95% at the floorplan; routed 54.64% / 48.71% (own check), 55.19% / 49.09% (sign-off's `utilisation_pct`) | the floorplan of revision A | the floorplan of revision A | met |
| Outline | frozen at RTL freeze | die 4,122.4 / 48,412.3 / 109,608.9 um2 (goals of the limits) | the same | the same | met |
| Channels between partitions | <= 12 um | 11.964 um | the same | the same | met |
| Notch | about a quarter of the box | 24.99% | the same | the same | met |
| SLVT share | <= 28% at each level | pgp_dim 4.1%, pgp_buf 5.6%, top 3.4%, 4.8% flat | the same cells as revision A | pgp_buf 5.8%, top 3.4%, 4.9% flat | met |
| Static IR drop | <= 3% per rail (2% top, 1% each partition) | pgp_dim 0.55%, pgp_buf 0.46%, top 1.60% | top 1.60% | pgp_buf 0.46%, top 1.60% | met |
| Placed cells | about 117,000 | 121,907 logic cells (4 x 10,662 + 61,195 + 18,064), spares included | the same | 122,107 (4 x 10,662 + 61,395 + 18,064) | sizes corrected in the specification |
| ECO size | <= 300 cells added, moved or resized | n/a | 0 (47 spares rewired) | ECO 1 245; the top that of A1 | met |
| Scan chains | 15 core_clk chains equal within 1%, one cfg_clk chain | 2,268 to 2,282 core_clk flops (0.61% apart), 81 cfg_clk | the same | 2,268 to 2,284 (0.70% apart), 81 cfg_clk | met |
| Clock skew at the registers | 30 ps at SS in every level and over the hierarchy | pgp_dim 11.9 ps, pgp_buf 20.5 ps, hierarchy 21.1 ps | hierarchy 21.1 ps | pgp_buf 20.5 ps, hierarchy 21.1 ps | met |
| Power | no target | pgp_dim 4.26 mW, pgp_buf 78.2 mW, top 106.8 mW with the partitions (sign-off workload at TT) | top 106.8 mW | pgp_buf 78.1 mW, top 106.7 mW | reported |
| Sign-off | SIGNOFF PASS at every level | PASS at pgp_dim, pgp_buf, pgp_top (W79 to W81); release bars (W88, W89, W85) | PASS at pgp_top-reva1 (W82); release bars (W86) | PASS at pgp_buf-eco1 and pgp_top-revb (W83, W84); release bars (W90, W87) | met |

## Targets of release 1.3

The table below gives the figures of release 1.3 beside those of release
1.2 and of the releases after it. Release 1.2's come from runs W26 to W28
of commit cba10c9 and their own checks; release 1.3's from runs W46 to W48
of commit d8c3de3, their own checks (K7) and the cell counts of the same
build (`scripts/cell_growth.py` on its layouts); release 1.4's from W58 to
W60 and K10, and release 1.5's from W79 to W81 and K16 with the cell counts
of its build. Slack is given for `pgp_dim`, `pgp_buf`, the top and flat
timing over the hierarchy; skew for `pgp_dim`, `pgp_buf` and the hierarchy.
The top's utilization is the flow's own figure of the final layout.

| Figure | Release 1.2 | Release 1.3 | Release 1.4 | Release 1.5 | Target | State |
|---|---|---|---|---|---|---|
| Hold cells, whole design | 10,937 | 3,519 (4 x 99, 1,773, 1,350) | 3,881 (4 x 99, 1,773, 1,712) | 3,656 (4 x 99, 1,773, 1,487) | at most 5,470 | met |
| Placed logic cells, spares included | 129,308 | 121,771 | 123,466 | 121,907 | fewer | met |
| Cell area, sum of sign-off's `cell_area_um2` | 22,627 um2 | 21,940 um2 | 22,049 um2 | 21,948 um2 | lower | met |
| Power of the slice at TT (`pgp_top` figure) | 108.6 mW | 106.9 mW; hold cells 0.4%, 0.2% and 1.5% of each level's power (1.5%, 1.0% and 8.4% before) | 107.3 mW; shares not measured again | 106.8 mW; shares not measured again | lower, shares given | met |
| Setup WNS at SS | +63.3, +27.9, +61.3, flat +18.6 ps | +95.0, +30.2, +71.4, flat +19.5 ps | +95.0, +30.2, +71.4, flat +19.5 ps | +95.0, +30.2, +38.6, flat +19.5 ps | none lower by over 5 ps | met up to release 1.4; release 1.5's top is 22.7 ps under release 1.2's |
| Hold WNS at FF | +14.2, +4.7, +11.0, flat +4.2 ps | +14.1, +4.5, +10.7, flat +7.4 ps | +14.1, +4.5, +11.2, flat +7.4 ps | +14.1, +4.5, +11.7, flat +7.4 ps | at least +4 ps | met |
| Skew at SS / FF | 10.3, 21.4, 21.4 / 13.0, 28.7, 31.0 ps | 11.9, 20.5, 21.4 / 13.6, 25.6, 29.2 ps | 11.9, 20.5, 20.5 / 13.6, 25.6, 37.1 ps | 11.9, 20.5, 21.1 / 13.6, 25.6, 26.9 ps | at most 30 ps at SS | met |
| Top utilization, own figure | 85.6% | 85.15% | 85.29% | 85.16% | lower | met |
| Sign-off | PASS at every configuration | PASS at every configuration (W46 to W51), and the release bars (W52 to W57) | PASS at every configuration (W58 to W63), and the release bars of the three top configurations (W64 to W66) | PASS at every configuration (W79 to W84), and the release bars of all six (W85 to W90) | PASS at every configuration | met |

The power shares come from `scripts/power_share.py` with sign-off's
workload (run record "Release 1.3"); those of release 1.2 rest on the same
toggle rates and are estimates.

## Building and testing

The tools that the project needs are the machine's synthesis, place-and-route,
simulation and equivalence tools (named, with their versions and the step that
each runs, in `tools/README.rst`), OpenROAD, OpenSTA, KLayout, Verilator, GNU
make, Python 3.11 with pytest (and python-sat for the ECO patch search, which
`make eco` installs), and the sign-off command `signoff`, which judges
every level. Only its verdict `SIGNOFF PASS` counts as signed off.

| Command | Result |
|---|---|
| `make test` | what CI runs: model tests, sign-off's function checks of every level side by side (lock, design, bench, coverage and mutants), the reset reach, reset edge and register handshake checks, the flow through global placement of `pgp_buf`, equivalence, early sign-off and the floorplan check; 1,477 s on five cores in a clean clone (C6) |
| `make synth` | synthesized netlists, `build/LEVEL/1_synth.v` |
| `make place-LEVEL` | floorplan, power grid, scan, placement |
| `make final-LEVEL` | clock tree, routing, fill, GDS and views of a level |
| `make checks` | the project's own checks on the built levels (`make check-cases` for their bad cases) |
| `make signoff` | every revision from a clean checkout: every level to GDS, a whole sign-off run of each level, the own checks and the floorplan check; then revision A1 and revision B, their whole sign-off runs and own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `SIGNOFF_JOBS` sets the sign-off's cores) |
| `make signoff-reva1`, `make signoff-revb` | revision A1 or B alone, from the built revision A |
| `make excerpts` | `runs/signoff/NAME.txt` and `runs/checks/`, from the last whole runs and checks |
| `make eco` | revisions A1 and B from the routed revision A: patched RTL, its synthesis, ECO 1, the metal-only ECO of revision A1 and the top of revision B (`make eco-checks` and `make eco-checks-reva1` run the own checks on them) |
| `make eco-tb-cases` | the revision B and A1 testbench on faulty copies of the patched RTL, with the S4 measure at the allocator |
| `make spare-map` | the spare cell map and its pictures, revision A1's used spares included |
| `make handoff` | hand-off views of revisions A, A1 and B in `build/handoff/` (`make pin-tables` writes `doc/pins/`) |

`build/` is a work folder and is never committed.
