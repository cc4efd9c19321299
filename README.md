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

Every level gives **SIGNOFF PASS** in a whole `signoff` run: `pgp_dim`
(run W4), `pgp_buf` (W5) and the top `pgp_top` (W6), all of 2026-12-23, on the
layouts that commit 20974b9 builds and the RTL of commit d7364c4. The design
is **not yet signed off in full**, because one of the project's own checks
fails: clock skew at the registers exceeds the trees' own bound (below). The
scan chains also miss the plan's length. Figures below come from those runs
and from the project's own checks on the same builds, unless a row says
otherwise. The key lines of each level's last whole run are in
`runs/signoff/`, and every open item stands in `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit d7364c4, the last commit that
changed `rtl/`. The outlines derived from its synthesis are frozen with it
(`pgp_dim` core 59.832 x 59.94 um, `pgp_buf` core 251.1 x 185.22 um, the top
an L in a 354.24 x 309.42 um box), and the floorplan check fails a layout
whose core differs. A later RTL change needs a reason from a report, a
review or a failing test. The two late changes are to be made as ECOs on the
routed database.

Closed:

- Specification, interface, design review, reference and cycle model, RTL
  of every unit at full size (SPLITTERS = 63) and a top-level testbench of
  twelve runs written from the specification.
- Every level placed, clock-tree built, routed, filled and streamed to GDS,
  with scan chains stitched by location and the partitions merged at the
  top. A clean checkout rebuilds the same DEF and netlists byte for byte, and
  GDS is streamed without dates.
- Whole sign-off runs: SIGNOFF PASS at every level. Mutants reach
  28 of 30 (19 of 20 in control logic) at `pgp_dim`, 29 of 30 (20 of 20) at
  `pgp_buf` and 29 of 30 (18 of 20) at the top. Coverage is 99.4% of lines
  and 99.2% of branches at the top and runs in CI.
- Own checks that pass (`make checks`, `make check-floorplan`): scan shift
  through every chain at each level, X after reset in RTL and netlist, flat
  timing across the hierarchy at SS and FF in both modes, the reset gate of
  `reg_ack`, SLVT share, utilization, channels, notch, latency, and the
  floorplan and scan structure. The target check passes everything but clock
  skew. Each check is seen to fail on its case in `tests/cases/`.

Open, with the figures in `signoff/pending`:

- Scan chains of 2,205 to 2,309 flops against the plan's about 1,800, which
  16 scan ports cannot meet with 33,911 scan flops.
- Clock skew at the registers 84.9 ps at SS over the whole hierarchy and
  43.2 ps inside `pgp_buf`, against the clock trees' own bound of 30 ps.
- The ECO revisions: the RTL patches of revision B and its testbench runs
  are written (`eco/`, `make eco-rtl`), but not yet proven equivalent, placed
  on the routed databases or signed off. Two of the fourteen revision-B runs
  fail on a flush-ageing expectation that still assumes the fixed lane order
  (`eco/README.rst`, "Revision B testbench").

## Targets and results

The table below holds the targets of the statement of work against the
measured figures. Slack is sign-off's, with extracted parasitics, 5% OCV and
the uncertainties of the specification, at SS 0.63 V 100 C for setup and at
SS and FF for hold. Every figure that depends on an SRAM rests on its
typical-only view and is an estimate.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock 1.125 GHz, setup at SS | WNS >= 0 | pgp_dim +31.5 ps, pgp_buf +38.0 ps, top +87.5 ps; flat across the hierarchy +25.4 ps | met |
| Hold at SS and FF | WNS >= 0 | pgp_dim +14.6 ps, pgp_buf +7.7 ps, top +11.2 ps; flat +8.4 ps at FF | met |
| Configuration clock 250 MHz, scan shift 200 MHz | constrained, met | both clocks in the functional mode, all clocks at 5 ns in shift mode; flat shift-mode setup +656 ps | met |
| Throughput on uniform keys | >= 2.5 tuples a cycle | 2.77 (sign-off bench figure, every level); 2.81 (cycle model) | met |
| Key in to index out | <= 9 cycles | 9 (DIM_LATENCY, counted in the final netlist) | met |
| Starting utilization | 50% / 46% | 49.89% / 45.94% at the floorplan; 54.05% / 48.47% routed | met |
| Channels between partitions | <= 12 um | 11.964 um | met |
| Notch | about a quarter of the box | 24.99% | met |
| SLVT share | <= 28% at each level | pgp_dim 0.1%, pgp_buf 2.3%, top 2.7% | met |
| Static IR drop | <= 3% per rail (2% top, 1% each partition) | pgp_dim 0.30%, pgp_buf 0.77%, top 1.58% (VDD) and 1.32% (VSS) | met |
| Placed cells | about 117,000 | 122,871 logic cells after routing (4 x 10,684 + 61,382 + 18,753); 97,871 at synthesis | sizes corrected in the specification |
| Scan chains | 16 at the top, about 1,800 flops | 16; 2,205 to 2,309 core_clk flops, 78 cfg_clk | missed |
| Clock skew at the registers | own bound 30 ps | 84.9 ps at SS over the whole hierarchy, 43.2 ps inside pgp_buf, 15.8 ps inside pgp_dim | missed |
| Power | no target | pgp_dim 4.07 mW, pgp_buf 77.1 mW, top 105.1 mW with the partitions (sign-off workload at TT) | reported |
| Sign-off | SIGNOFF PASS at every level | pgp_dim PASS, pgp_buf PASS, top PASS | met |
| Two ECO revisions | signed off | RTL patches and bench runs written; layout ECO not started | open |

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
| `make checks` | the project's own checks on the built levels (`make check-cases` for their bad cases) |
| `make signoff` | every level from a clean checkout to GDS, then a whole sign-off run of each level, the own checks and the floorplan check (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make excerpts` | `runs/signoff/LEVEL.txt`, the key lines of each level's last whole run |

`build/` is a work folder and is never committed.
