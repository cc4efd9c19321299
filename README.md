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
`fakeram_256x128` SRAMs. The specification is in `doc/` (start with
`doc/index.rst`), the runs and their records are in `runs/`.

## Status

**Release 1.1 is the released design.** It is commit 823d4d1 (the flow of
commit 1056107). To rebuild it, check out that commit in a clean clone with
an empty build folder and run `make signoff THREADS=8`; the figures below
and in `runs/signoff/` are that release's.

**Release 1.2 is in progress** and not yet judged. It adds spare cells to
the base of every level (`flow/stages/spares.tcl`, "Spare cells" in
`doc/floorplan.rst`, map in `doc/spare_map.rst`): 13, 78 and 24 groups of
16 cells, 2.0% of each level's cells. Revision A was rebuilt with them
(run R14, commit 2002ccb) and every own check passes on it. Its whole
sign-off runs (W23 to W25) pass every check at every level except the
comparison with release 1.1's recorded figures (setup at `pgp_dim` and the
top, the top's cell area), and the top's check of `pgp_dim`'s verdict, so
the spare base needs its own recorded release run. Each ECO stage now checks that the
power grid is unchanged (`eco/layout/check_grid.py`, bad case in
`tests/cases/bad_grid/`). Still open for release
1.2: revision A1 (the STALL change in metal alone on the top's spares),
revision B on the new base, the
S4 measure on the design, worst paths in the excerpts, and the
`--release` runs.

**Release 1.1** was judged in one clean clone of commit 1056107, laid
beside the specification's lock with an empty build folder, by one
`make signoff` (runs W18 to W22, record `runs/2026-12-24-release-1.1.rst`).
Figures below come from that run unless a row says otherwise. The key
lines of each whole run are in `runs/signoff/` and the own checks' reports
in `runs/checks/`. `signoff/pending` is empty.

**Revision A** gives **SIGNOFF PASS** at `pgp_dim` (W18), `pgp_buf` (W19)
and `pgp_top` (W20), and every own check passes, the target check included:
clock skew at SS is 11.8, 23.1 and 23.5 ps against 30 ps (the last over
the whole hierarchy), and the 15 core scan chains are 0.35% apart against
1%. Revision A is therefore signed off in full.

**Revision B** (the two late changes, made as ECOs on revision A's routed
databases) gives **SIGNOFF PASS** at `pgp_buf-eco1` (W21) and `pgp_top-revb` (W22) in the same `make signoff`, with `pgp_dim` of revision A, and every own check on revision B passes, the target check included (skew 22.9 ps in `pgp_buf` and 23.5 ps over the hierarchy, chains 0.09% apart). Both ECO netlists are proved equivalent to the patched RTL (164 and 49 cells).

**RTL freeze.** The RTL is frozen at commit d7364c4. The outlines derived
from its synthesis are frozen with it (`pgp_dim` core 59.832 x 59.94 um,
`pgp_buf` core 251.1 x 185.22 um, the top an L in a 354.24 x 309.42 um
box), are goals of the specification's limits, and the floorplan check
fails a layout whose core differs. The ninth `pgp_buf` scan chain
(`BUF_CHAINS` 9) changed only the test structure after the freeze.

Closed:

- Specification, interface, design review, reference and cycle model, RTL
  of every unit at full size (SPLITTERS = 63) and a top-level testbench of
  twelve runs written from the specification.
- Every level placed, clock-tree built, routed, filled and streamed to GDS,
  with scan chains stitched by location and the partitions merged at the
  top. Clock gates are moved to their loads, every tree is built of one SLVT
  pair with one leaf cell, the top delays each partition branch until its
  registers are centred with the latest branch, and after routing
  `pgp_buf` and the top swap early clock buffers to slower thresholds of
  the same footprint (`runs/2026-12-23-clock-structure.rst`,
  `runs/2026-12-24-clock-trim.rst`).
- Scan: nine `pgp_buf` chains, so that the top's 15 core chains hold 2,253
  to 2,261 flops (`runs/2026-12-24-scan-chain-nine-eco.rst`).
- Power grid: every SRAM channel row end has a strap of each supply within
  1 um; `pgp_buf`'s drop fell from 1.02% (VSS, a failed run on commit
  b48f4c5) to 0.36%.
- Revision A signed off in full (W18 to W20 and the own checks). Mutants
  reach 28 of 30 (19 of 20 in control logic) at `pgp_dim`, 29 of 30 (20 of
  20) at `pgp_buf` and 29 of 30 (18 of 20) at the top.
- Revision B signed off at both of its new levels (W21, W22), with mutants drawn from the patched RTL (29 of 30 and 20 of 20 at `pgp_buf-eco1`, 29 of 30 and 18 of 20 at `pgp_top-revb`) and coverage of it (100% and 99.5% of lines), the frozen and cell-count goals passing.
- Own checks, each seen to fail on its case in `tests/cases/`: scan shift
  through every chain, X after reset in RTL and netlist, flat timing across
  the hierarchy at SS and FF in both modes, the reset gate of `reg_ack`,
  SLVT share, utilization, channels, notch, latency, skew, chain balance,
  and (revision A) the floorplan and scan structure.
- Revision B: the ECO patch search proves every cut and every reused net
  by a SAT check and works over 32,768 random states; ECO 1 adds 164 cells
  in `pgp_buf` and ECO 2 49 at the top, as scripted stages on the routed
  databases (`make eco`), both proven equivalent to the patched RTL by the
  equivalence checker. The revision-B testbench fails on three faulty
  copies of the patched RTL (`make eco-tb-cases`, run on the flow files of
  commit 1056107 in a scratch checkout).
- A dry run of `.ci/run` in a fresh clone of commit 8f8a915 (the flow of
  1056107) with an empty HOME passed in 13 minutes.
- Hand-off views (`make handoff`); pin order tables in `doc/pins/` from the
  layouts of commit 1056107. Release 1.1's views of both revisions were written and read back in a scratch checkout of the same flow files, whose layouts equal the release's (H2).

Open:

- Hold margin in `pgp_buf` is +4.3 ps at sign-off (W19), beside the 8 ps
  hold uncertainty that it adds to; its clock trim used 3.7 ps of hold at
  FF to bring the spread from 33.3 to 23.1 ps.
- Skew at FF has no target; the trims, made at SS, leave it at 28.1 ps in
  `pgp_buf` and 30.4 ps over the hierarchy.
- Hold buffers at the top fell from 4,139 to 3,384, most of them on the
  `tin_*` inputs: the input budgets count from a reference register whose
  shared clock path gets no common-path pessimism removal
  (`doc/floorplan.rst`, Results).
- The testbench's S4 bound on lane 3's losing run comes from its own replay
  of the grant rule and can't fail on the design (`eco/README.rst`).
- The patch search chooses its cuts by the endpoints that agree over random
  states; the proofs and eqcheck decide, but the search does not prove its
  cuts complete.
- No run was made with the sign-off command's `--release`: it compares with
  `runs/signoff.csv`, which this release has just written, and refuses to
  run with `--record`.

## Targets and results

The table below holds the targets of the statement of work against the
measured figures of release 1.1 (runs W18 to W22 and the own checks of the
same `make signoff`). Slack is sign-off's, with extracted parasitics, 5% OCV
and the uncertainties of the specification, at SS 0.63 V 100 C for setup and
at SS and FF for hold. Every figure that depends on an SRAM rests on its
typical-only view and is an estimate. Utilization by the project's check
(`scripts/check_targets.py`) is the area of the logic cells and SRAMs over
the core, with fill, tap and decap cells left out, while sign-off's
`utilisation_pct` counts the tap cells as well.

| Target | Required | Revision A | Revision B | State |
|---|---|---|---|---|
| Core clock 1.125 GHz, setup at SS | WNS >= 0 | pgp_dim +42.2 ps, pgp_buf +34.8 ps, top +103.0 ps; flat +28.9 ps | pgp_buf +23.8 ps, top +93.9 ps; flat +11.1 ps | met |
| Hold at SS and FF | WNS >= 0 | pgp_dim +12.7 ps, pgp_buf +4.3 ps, top +14.1 ps; flat +5.6 ps at FF | pgp_buf +4.3 ps, top +14.1 ps; flat +5.6 ps at FF | met |
| Configuration clock 250 MHz, scan shift 200 MHz | constrained, met | both clocks in the functional mode, all clocks at 5 ns in shift mode | the same | met |
| Throughput on uniform keys | >= 2.5 tuples a cycle | 2.77 (sign-off bench figure); 2.81 (cycle model) | 2.74 (sign-off bench figure) | met |
| Key in to index out | <= 9 cycles | 9 (DIM_LATENCY, counted in the final netlist) | 9 | met |
| Starting utilization | 50% / 46% | 49.89% / 45.95% at the floorplan and 54.17% / 48.82% routed (own check); 54.71% / 49.20% routed (sign-off's `utilisation_pct`) | the floorplan of revision A | met |
| Outline | frozen at RTL freeze | die 4,122.4 / 48,412.3 / 109,608.9 um2 (goals of the limits) | the same | met |
| Channels between partitions | <= 12 um | 11.964 um | the same | met |
| Notch | about a quarter of the box | 24.99% | the same | met |
| SLVT share | <= 28% at each level | pgp_dim 2.5%, pgp_buf 4.7%, top 5.0%, 4.0% flat | pgp_buf 4.8%, top 5.0%, 4.0% flat | met |
| Static IR drop | <= 3% per rail (2% top, 1% each partition) | pgp_dim 0.44%, pgp_buf 0.36%, top 1.60% | pgp_buf 0.36%, top 1.60% | met |
| Placed cells | about 117,000 | 124,397 logic cells (4 x 10,641 + 62,291 + 19,542) | 124,563 (4 x 10,641 + 62,411 + 19,588) | sizes corrected in the specification |
| ECO size | <= 300 cells added, moved or resized | n/a | ECO 1 164, ECO 2 49 | met |
| Scan chains | 15 core_clk chains equal within 1%, one cfg_clk chain | 2,253 to 2,261 core_clk flops (0.35% apart), 78 cfg_clk | 2,261 to 2,263 (0.09% apart), 78 cfg_clk | met |
| Clock skew at the registers | 30 ps at SS in every level and over the hierarchy | pgp_dim 11.8 ps, pgp_buf 23.1 ps, hierarchy 23.5 ps | pgp_buf 22.9 ps, hierarchy 23.5 ps | met |
| Power | no target | pgp_dim 4.26 mW, pgp_buf 78.2 mW, top 107.5 mW with the partitions (sign-off workload at TT) | pgp_buf 78.1 mW, top 107.3 mW | reported |
| Sign-off | SIGNOFF PASS at every level | PASS at pgp_dim, pgp_buf, pgp_top (W18 to W20) | PASS at pgp_buf-eco1 and pgp_top-revb (W21, W22), with pgp_dim of W18 | met |

## Building and testing

The tools that the project needs are the machine's synthesis, place-and-route,
simulation and equivalence tools (named, with their versions and the step that
each runs, in `tools/README.rst`), OpenROAD, OpenSTA, KLayout, Verilator, GNU
make, Python 3.11 with pytest (and python-sat for the ECO patch search, which
`make eco` installs), and the sign-off command `signoff`, which judges
every level. Only its verdict `SIGNOFF PASS` counts as signed off.

| Command | Result |
|---|---|
| `make test` | what CI runs: model tests, function checks of every level, the flow through global placement of `pgp_buf`, equivalence, early sign-off and the floorplan check |
| `make synth` | synthesized netlists, `build/LEVEL/1_synth.v` |
| `make place-LEVEL` | floorplan, power grid, scan, placement |
| `make final-LEVEL` | clock tree, routing, fill, GDS and views of a level |
| `make checks` | the project's own checks on the built levels (`make check-cases` for their bad cases) |
| `make signoff` | both revisions from a clean checkout: every level to GDS, a whole sign-off run of each level, the own checks and the floorplan check, then both ECOs, their whole sign-off runs and the own checks on revision B (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make signoff-revb` | revision B alone, from the built revision A |
| `make excerpts` | `runs/signoff/NAME.txt` and `runs/checks/`, from the last whole runs and checks |
| `make eco` | revision B from the routed revision A: patched RTL, its synthesis, both layout ECOs (`make eco-checks` runs the own checks on them) |
| `make eco-tb-cases` | the revision-B testbench on faulty copies of the patched RTL |
| `make handoff` | hand-off views of both revisions in `build/handoff/` (`make pin-tables` writes `doc/pins/`) |

`build/` is a work folder and is never committed.
