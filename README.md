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

**Release 1.1 is being judged.** Commit 1056107 gives `pgp_buf` a ninth
scan chain, straps at the ends of the SRAM channel rows, and a trim of the
clock leaves after routing in `pgp_buf` and at the top. On its build every
level meets the clock skew bound of 30 ps at SS (11.8, 23.1 and 23.5 ps over
the hierarchy), the 15 core chains are 0.35% apart, both ECOs are proved
equivalent (164 and 49 cells), and the own checks pass
(`runs/2026-12-24-clock-trim.rst`, `runs/2026-12-24-scan-chain-nine-eco.rst`).
Its whole `make signoff` in a clean checkout was started and has no verdict
yet. A first run of the same kind on commit b48f4c5 gave SIGNOFF PASS at
`pgp_dim` and SIGNOFF FAIL at `pgp_buf` on its IR drop (1.02% on VSS
against 1%), which the channel straps address. The targets table below
still gives release 1.0's signed-off figures.

**Release 1.0** was judged in one clean checkout, laid beside the
specification's lock with an empty build folder: `make signoff` at commit
7e25237 built both revisions and judged revision A (runs W11 to W13), and
revision B was judged with `make signoff-revb` at commit 6e61611 in the
same checkout (W14, W15), all SIGNOFF PASS. The record is
`runs/2026-12-23-release-1.0.rst`. Its target check failed on clock skew
over the hierarchy (39.8 ps) and the chain balance (4.7%).

**RTL freeze.** The RTL is frozen at commit d7364c4. The outlines derived
from its synthesis are frozen with it (`pgp_dim` core 59.832 x 59.94 um,
`pgp_buf` core 251.1 x 185.22 um, the top an L in a 354.24 x 309.42 um
box), are goals of the specification's limits, and the floorplan check
fails a layout whose core differs. The ninth `pgp_buf` scan chain
(`BUF_CHAINS` 9) changes only the test structure after the freeze.

Closed:

- Specification, interface, design review, reference and cycle model, RTL
  of every unit at full size (SPLITTERS = 63) and a top-level testbench of
  twelve runs written from the specification.
- Every level placed, clock-tree built, routed, filled and streamed to GDS,
  with scan chains stitched by location and the partitions merged at the
  top. Clock gates are moved to their loads, every tree is built of one SLVT
  pair with one leaf cell, and the top delays each partition branch until
  its registers are centred with the latest branch
  (`runs/2026-12-23-clock-structure.rst`).
- Revision A signed off at every level in one run (W11 to W13). Mutants
  reach 28 of 30 (19 of 20 in control logic) at `pgp_dim`, 29 of 30 (20 of
  20) at `pgp_buf` and 29 of 30 (18 of 20) at the top.
- Revision B signed off at both of its new levels (W14, W15), with mutants
  drawn from the patched RTL (29 of 30 and 20 of 20 at `pgp_buf-eco1`, 29
  of 30 and 18 of 20 at `pgp_top-revb`) and coverage of it (100% and 99.5%
  of lines), the frozen and cell-count goals passing.
- Own checks that pass on both revisions: scan shift through every chain,
  X after reset in RTL and netlist, flat timing across the hierarchy at SS
  and FF in both modes, the reset gate of `reg_ack`, SLVT share,
  utilization, channels, notch, latency, and (revision A) the floorplan and
  scan structure. Each check is seen to fail on its case in `tests/cases/`.
- Revision B: ECO 1 adds 159 cells in `pgp_buf` and ECO 2 45 cells at the
  top, as scripted stages on the routed databases (`make eco`), both proven
  equivalent to the patched RTL. The revision-B testbench checks the
  flush-read ageing delay as the grant rule gives it (38 cycles), runs
  design review case S4, and is seen to fail on three faulty copies of the
  patched RTL (`make eco-tb-cases`).
- A dry run of `.ci/run` in a fresh clone of 6e61611 with an empty HOME
  passed in 15 minutes.
- Hand-off views of both revisions (`make handoff`): GDS, LEF, Liberty and
  SPEF at three corners, netlists and stand-alone SDC of both modes, read
  back and compared endpoint by endpoint; pin order tables in `doc/pins/`.

Open, with the figures in `signoff/pending` where they are targets:

- Clock skew over the hierarchy, 39.8 ps at SS against 30 ps, best of three
  attempts. Both partitions meet the bound (11.8 and 25.7 ps). `pgp_buf`'s
  own spread leaves 4 ps for the alignment of the other branches, which is
  set on placement estimates.
- Scan chain balance: 2,203 to 2,310 flops, 4.7% apart against 1%. Eight
  `pgp_buf` chains can't meet it, and the ninth chain was taken back.
- Hold buffers did not fall with the skew (263, 4,108 and 4,139 against
  239, 4,032 and 2,570): at the top they stand on the `tin_*` inputs, whose
  budget counts from a mean arrival 18 ps ahead of the input registers.
- The testbench's S4 bound on lane 3's losing run comes from its own replay
  of the grant rule and can't fail on the design (`eco/README.rst`).
- Revision B's release runs were made by `make signoff-revb` after a fix to
  that target, in the same checkout, not in the one `make signoff` call of
  revision A. No run was made with the sign-off command's `--release`.

## Targets and results

The table below holds the targets of the statement of work against the
measured figures of release 1.0 (runs W11 to W15 and the own checks of the
same `make signoff`). Slack is sign-off's, with extracted parasitics, 5% OCV
and the uncertainties of the specification, at SS 0.63 V 100 C for setup and
at SS and FF for hold. Every figure that depends on an SRAM rests on its
typical-only view and is an estimate.

| Target | Required | Revision A | Revision B | State |
|---|---|---|---|---|
| Core clock 1.125 GHz, setup at SS | WNS >= 0 | pgp_dim +42.2 ps, pgp_buf +23.1 ps, top +75.9 ps; flat +31.2 ps | pgp_buf +24.0 ps, top +55.2 ps; flat +11.6 ps | met |
| Hold at SS and FF | WNS >= 0 | pgp_dim +12.7 ps, pgp_buf +7.9 ps, top +10.7 ps; flat +3.4 ps at FF | pgp_buf +8.0 ps, top +10.7 ps; flat +6.5 ps at FF | met |
| Configuration clock 250 MHz, scan shift 200 MHz | constrained, met | both clocks in the functional mode, all clocks at 5 ns in shift mode | the same | met |
| Throughput on uniform keys | >= 2.5 tuples a cycle | 2.77 (sign-off bench figure); 2.81 (cycle model) | 2.74 (sign-off bench figure) | met |
| Key in to index out | <= 9 cycles | 9 (DIM_LATENCY, counted in the final netlist) | 9 | met |
| Starting utilization | 50% / 46% | 49.89% / 45.94% at the floorplan; 54.71% / 49.28% routed | the floorplan of revision A | met |
| Outline | frozen at RTL freeze | die 4,122.4 / 48,412.3 / 109,608.9 um2 (goals of the limits) | the same | met |
| Channels between partitions | <= 12 um | 11.964 um | the same | met |
| Notch | about a quarter of the box | 24.99% | the same | met |
| SLVT share | <= 28% at each level | pgp_dim 2.5%, pgp_buf 5.3%, top 3.0%, 3.9% flat | pgp_buf 5.4%, top 3.0%, 4.0% flat | met |
| Static IR drop | <= 3% per rail (2% top, 1% each partition) | pgp_dim 0.44%, pgp_buf 0.85%, top 1.62% | pgp_buf 0.85%, top 1.62% | met |
| Placed cells | about 117,000 | 124,374 logic cells (4 x 10,641 + 61,555 + 20,255) | 124,540 (4 x 10,641 + 61,679 + 20,297) | sizes corrected in the specification |
| ECO size | <= 300 cells added, moved or resized | n/a | ECO 1 159, ECO 2 45 | met |
| Scan chains | 15 core_clk chains equal within 1%, one cfg_clk chain | 2,203 to 2,310 core_clk flops (4.7% apart), 78 cfg_clk | 2,205 to 2,311 (4.7% apart), 78 cfg_clk | missed |
| Clock skew at the registers | 30 ps at SS in every level and over the hierarchy | pgp_dim 11.8 ps, pgp_buf 25.7 ps, hierarchy 39.8 ps | pgp_buf 25.7 ps, hierarchy 39.8 ps | missed over the hierarchy |
| Power | no target | pgp_dim 4.26 mW, pgp_buf 79.0 mW, top 108.4 mW with the partitions (sign-off workload at TT) | pgp_buf 78.8 mW, top 108.2 mW | reported |
| Sign-off | SIGNOFF PASS at every level | PASS at pgp_dim, pgp_buf, pgp_top (W11 to W13) | PASS at pgp_buf-eco1 and pgp_top-revb (W14, W15), with pgp_dim of W11 | met |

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
