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

Revision A was rebuilt with a clock structure designed for each level
(commit 6e4ca20; the layouts of a clean checkout of that commit are the
same byte for byte). Whole `signoff` runs on those layouts give
**SIGNOFF PASS** at `pgp_dim` (run W7) and `pgp_buf` (W10). The top's whole
run (W9) passed every group but `levels`, because `pgp_buf`'s run in the
same `make signoff` (W8) was killed by the machine's memory limit while
other runs shared it. After W10, the top's power, ir, levels and goals groups were run again on the same layout (G7): power, IR drop (1.62% at 108.4 mW) and levels (2 of 2) pass, while goals could not be judged in that partial run, because they need the bench and size figures of a whole run, which W9 gave and passed. No single whole run of the top passes yet. The design is **not signed off in
full**, because the project's own target check fails on clock skew over the
hierarchy (39.8 ps at SS against 30 ps, after three attempts), and the scan
chains miss the plan's balance. Figures below come from those runs and from
the project's own checks on the same build, unless a row says otherwise.
The key lines of each level's last whole run are in `runs/signoff/`, and
every open item stands in `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit d7364c4, the last commit that
changed `rtl/`. The outlines derived from its synthesis are frozen with it
(`pgp_dim` core 59.832 x 59.94 um, `pgp_buf` core 251.1 x 185.22 um, the top
an L in a 354.24 x 309.42 um box), are goals of the specification's limits,
and the floorplan check fails a layout whose core differs. The two late
changes are made as ECOs on the routed databases (revision B).

Closed:

- Specification, interface, design review, reference and cycle model, RTL
  of every unit at full size (SPLITTERS = 63) and a top-level testbench of
  twelve runs written from the specification.
- Every level placed, clock-tree built, routed, filled and streamed to GDS,
  with scan chains stitched by location and the partitions merged at the
  top. Clock gates are moved to their loads, every tree is built of one SLVT
  pair with one leaf cell, and the top delays each partition branch until
  its registers are centred with the latest branch. Skew at SS is 11.8 ps
  inside `pgp_dim` and 25.7 ps inside `pgp_buf`, insertion delay fell by
  100 ps inside `pgp_buf` and 120 ps over the hierarchy
  (`runs/2026-12-23-clock-structure.rst`).
- Sign-off runs W7, W10 and W9 as above. Mutants reach 28 of 30 (19 of 20 in
  control logic) at `pgp_dim`, 29 of 30 (20 of 20) at `pgp_buf` and 29 of 30 (18 of 20)
  at the top. Coverage runs in CI.
- Own checks that pass (`make checks`, `make check-floorplan`): scan shift
  through every chain at each level, X after reset in RTL and netlist, flat
  timing across the hierarchy at SS and FF in both modes, the reset gate of
  `reg_ack`, SLVT share, utilization, channels, notch, latency, and the
  floorplan and scan structure. Each check is seen to fail on its case in
  `tests/cases/`.
- Revision B: the testbench checks the flush-read ageing delay as the grant
  rule gives it (38 cycles) and runs design review case S4. The layout ECOs
  are scripted stages on the routed databases (`make eco`): ECO 1 adds 159
  cells in `pgp_buf`, ECO 2 45 cells at the top, both proven equivalent to
  the patched RTL, with scan chains and sign-off's frozen, equiv, rtl, slack
  and goal groups passing (`runs/2026-12-23-pgp_buf-eco1.rst`,
  `runs/2026-12-23-pgp_top-revb.rst`).
- Hand-off views of revision A (`make handoff-revA`): GDS, LEF, Liberty and
  SPEF at three corners, netlists and stand-alone SDC of both modes, read
  back and compared endpoint by endpoint; pin order tables in `doc/pins/`.

Open, with the figures in `signoff/pending` where they are targets:

- Clock skew over the hierarchy, 39.8 ps at SS against 30 ps. Both
  partitions meet the bound; `pgp_buf`'s own 25.7 ps leaves 4 ps for the
  alignment of the other branches, which are set on placement estimates.
- Scan chain balance: 2,203 to 2,310 flops, 4.7% apart against 1%. A ninth
  `pgp_buf` chain, a new scan port of the frozen RTL, would be needed.
- Hold buffers did not fall with the skew (263, 4,108 and 4,139 against
  239, 4,032 and 2,570): at the top they stand on the `tin_*` inputs, whose
  budget counts from a mean arrival 18 ps ahead of the input registers.
- Revision B is not signed off: no whole sign-off run of `pgp_buf-eco1` or
  `pgp_top-revb`, no mutants or coverage of the patched RTL, and `make
  signoff` does not yet build and judge revision B. The new revision-B
  checks have not been seen to fail on a faulty RTL.
- Release 1.0 is not made.

## Targets and results

The table below holds the targets of the statement of work against the
measured figures of the runs named above, on the build of commit 6e4ca20.
Slack is sign-off's, with extracted parasitics, 5% OCV and the
uncertainties of the specification, at SS 0.63 V 100 C for setup and at SS
and FF for hold. Every figure that depends on an SRAM rests on its
typical-only view and is an estimate.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock 1.125 GHz, setup at SS | WNS >= 0 | pgp_dim +42.2 ps, pgp_buf +23.1 ps, top +75.9 ps; flat across the hierarchy +31.2 ps | met |
| Hold at SS and FF | WNS >= 0 | pgp_dim +12.7 ps, pgp_buf +7.9 ps, top +10.7 ps; flat +3.4 ps at FF | met |
| Configuration clock 250 MHz, scan shift 200 MHz | constrained, met | both clocks in the functional mode, all clocks at 5 ns in shift mode | met |
| Throughput on uniform keys | >= 2.5 tuples a cycle | 2.77 (sign-off bench figure); 2.81 (cycle model) | met |
| Key in to index out | <= 9 cycles | 9 (DIM_LATENCY, counted in the final netlist) | met |
| Starting utilization | 50% / 46% | 49.89% / 45.94% at the floorplan; 54.17% / 48.90% routed | met |
| Outline | frozen at RTL freeze | die 4,122.41 / 48,412.31 / 109,608.9 um2 (goals of the limits) | met |
| Channels between partitions | <= 12 um | 11.964 um | met |
| Notch | about a quarter of the box | 24.99% | met |
| SLVT share | <= 28% at each level | pgp_dim 2.5%, pgp_buf 5.3%, top 3.0%, 3.9% flat | met |
| Static IR drop | <= 3% per rail (2% top, 1% each partition) | pgp_dim 0.44%, pgp_buf 0.85%, top 1.62% with the partitions (G7) | met |
| Placed cells | about 117,000 | 124,374 logic cells after routing (4 x 10,641 + 61,555 + 20,255) | sizes corrected in the specification |
| Scan chains | 15 core_clk chains equal within 1%, one cfg_clk chain | 2,203 to 2,310 core_clk flops (4.7% apart), 78 cfg_clk | missed |
| Clock skew at the registers | 30 ps at SS in every level and over the hierarchy | pgp_dim 11.8 ps, pgp_buf 25.7 ps, hierarchy 39.8 ps | missed over the hierarchy |
| Power | no target | pgp_dim 4.26 mW, pgp_buf 79.0 mW, top 108.4 mW with the partitions (G7) (sign-off workload at TT) | reported |
| Sign-off, revision A | SIGNOFF PASS at every level | pgp_dim PASS (W7), pgp_buf PASS (W10), top FAIL on levels alone (W9), levels passes in G7 | open at the top |
| Two ECO revisions | signed off | ECO 1 159 cells, ECO 2 45 cells, equivalent; sign-off groups pass, no whole run | open |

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
| `make eco` | revision B from the routed revision A: patched RTL, its synthesis, both layout ECOs (`make eco-check` proves and scans them) |
| `make handoff` | hand-off views of both revisions in `build/handoff/` (`make pin-tables` writes `doc/pins/`) |

`build/` is a work folder and is never committed.
