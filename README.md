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

The design is **not signed off**. No whole `signoff` run has been made at
any level yet; the checks were run in groups (listed below), and every miss
stands in `signoff/pending`. Figures come from the builds of 2026-12-23
between 01:30 and 03:05 UTC, made from the RTL of commit f609dba and the flow of commit
9fd0dda without its clock-tree change, unless a row says otherwise.

Closed so far:

- Specification, interface, design review with both reviews' cases, reference
  and cycle model, RTL of every unit at full size (SPLITTERS = 63), and a
  top-level testbench of twelve runs written from the specification.
- Sign-off groups that pass: lock, design, bench and coverage at every level,
  mutants at the top (29 of 30, and 18 of 20 in control logic), early
  sign-off of every level, crossings, structure and size of every level,
  gatesim, equiv and rtl of `pgp_dim`, and the layout, decks and timing
  groups (placement, macros, grid, routing, drc, lvs, corners, parasitics,
  slack, clocks, electrical, constrained) of `pgp_dim` and `pgp_buf`.
- Every level placed, routed and streamed to GDS on its designed floorplan,
  with scan chains stitched. The project's own checks of scan shift, X after
  reset and flat timing pass; its chain-structure check fails at the top
  (the top's chain file lists the partition flops in an older order) and its
  target check fails on clock skew.

Open, with the figures in `signoff/pending`:

- `pgp_buf` final netlist: five of the eight SRAM clocks were hung on leaves
  behind clock gates, so gate simulation loses tuples and equivalence sees
  the SRAM clock pins differ. The clock-tree stage takes only ungated leaves
  since commit 9fd0dda; a rebuild with it puts all eight SRAMs on ungated
  leaves, but its final netlist has not been through sign-off yet.
- `pgp_top` DRC: the 8 M4 spacing markers of the 01:31 build are gone in
  the latest build (DRC group passes), which has not had a whole run.
- Scan chains of 2,205 to 2,309 flops against the plan's about 1,800, which
  16 scan ports cannot meet at 33,900 flops.
- Clock skew at the top (55.2 ps) against the tree bound of 30 ps.
- Power, IR drop, levels, goals and record have not been run; the ECO
  revisions are not started. RTL freeze has not been declared.

## Targets and results

The table below holds the targets of the statement of work against the
figures measured so far. Slack figures are at SS 0.63 V 100 C and FF with 5% derates and the
uncertainties of the specification, from each level's final report
(`build/LEVEL/reports/6_final.txt`); SRAM-dependent figures rest on the
SRAM's typical-only view and are estimates.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock 1.125 GHz, setup at SS | WNS >= 0 | pgp_dim +25.4 ps, pgp_buf +34.7 ps, top +29.7 ps (routed); flat across the hierarchy +28.5 ps | met, not signed off |
| Hold at SS and FF | WNS >= 0 | FF: pgp_dim +14.9 ps, pgp_buf +9.4 ps, top +2.2 ps | met, not signed off |
| Configuration clock 250 MHz, scan shift 200 MHz | constrained, met | in the constraints of both modes; flat shift-mode setup +656 ps | met, not signed off |
| Throughput on uniform keys | >= 2.5 tuples a cycle | 2.77 (bench workload run, sign-off bench check); 2.81 (cycle model) | met |
| Key in to index out | <= 9 cycles | 9 (DIM_LATENCY, counted in the final netlist) | met |
| Starting utilization | 50% / 46% | 49.89% / 45.94% at the floorplan | met |
| Channels between partitions | <= 12 um | 11.964 um | met |
| Notch | about a quarter of the box | 24.99% | met |
| SLVT share | <= 28% at each level | 0.1% / 3.8% / 3.1% | met |
| Placed cells | about 117,000 | 124,923 logic cells after routing (4 x 10,684 + 61,652 + 20,535); 97,871 at synthesis | over; sizes corrected in the specification |
| Scan chains | 16 at the top, about 1,800 flops | 16; 2,205 to 2,309 core_clk flops, 78 cfg_clk | missed |
| Static IR drop | <= 3% per rail | not run | open |
| Sign-off | SIGNOFF PASS at every level | no whole run yet | open |
| Two ECO revisions | signed off | not started | open |

## Building and testing

The tools that the project needs are the machine's synthesis, place-and-route,
simulation and equivalence tools (named, with their versions and the step that
each runs, in `tools/README.rst`), OpenROAD, OpenSTA, KLayout, Verilator, GNU
make, Python 3.11 with pytest, and the sign-off command `signoff`, which judges
every level. Only its verdict `SIGNOFF PASS` counts as signed off.

| Command | Result |
|---|---|
| `make test` | what CI runs: model tests, function checks of every level, the flow through global placement of `pgp_buf`, equivalence, early sign-off and the floorplan check |
| `make synth` | synthesized netlists, `build/LEVEL/1_synth.v` |
| `make place-LEVEL` | floorplan, power grid, scan, placement |
| `make final-LEVEL` | clock tree, routing, fill, GDS and views of a level |
| `make signoff` | every level from a clean checkout to GDS, then sign-off and the project's own checks |

`build/` is a work folder and is never committed.
