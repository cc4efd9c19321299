.. ============================================================================
.. 2026-12-23-pgp_dim-mutants.rst : dimension partition mutants below the bar
.. ============================================================================

=====================================
Run record: pgp_dim mutants
=====================================

Run
===

The first whole sign-off run of ``pgp_dim`` (2026-12-23 04:29, ``signoff
run signoff/pgp_dim.toml --record``) passed every group but ``mutants``. The
partition is tested where it stands in the top-level testbench, and its
mutants are drawn from its own modules. The report's lines were::

    FAIL  mutants      1 of 2 items passed, 478 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 17 (all): rtl/pgp_search_lane.sv:120: bit 10 of
              'level_splitter[5][index_7]' stuck at 1 ...
            note: survivor 23 (all): ... candidate_8[13] inverted ...
            note: survivor 30 (all): rtl/pgp_search_lane.sv:85: bit 2 of
              'level_splitter[3][index_4]' inverted in 'key_q[4] >= level_splitter[3][index_4]'

Cause
=====

Survivors 17, 23 and 30 change one bit of a splitter as the search lane
compares against it. Uniform keys and random splitters almost never land
within a few units, or within 1,024 or 8,192, of a splitter, so no run put
a key where the changed bit decides the branch. The testbench had no keys at
the interval boundaries.

Fix
===

The testbench gained a splitter sweep: for each of the 63 stored splitters
of a dimension, the keys s - 1, s, s + 1, s + 4, s + 1024 and s + 8192 are
sent on every lane, with the dimension's field at its full width, so that
every index bit reaches the cell. The sweep runs under the reset values,
under programmed sorted values and under the random runs' unsorted values
(``tb/README.rst``, "Splitter sweep"). A second directed test fills both
halves of every cell behind a stalled output, for two survivors of the
buffer partition's draw (14 and 98). No RTL changed.

The figures before and after are given in the table below.

========================== ================ ================
Draw                       Before           After
========================== ================ ================
pgp_dim, all modules       25 of 30         28 of 30
pgp_dim, control           19 of 20         19 of 20
pgp_buf, all modules       28 of 30         29 of 30
pgp_buf, control           19 of 20         20 of 20
pgp_top, all modules       29 of 30         29 of 30
pgp_top, control           18 of 20         18 of 20
========================== ================ ================

The twelve runs took 8.0 s together in Verilator after the change, against
6.7 s before. The whole run of ``pgp_dim`` at 07:00 then gave SIGNOFF PASS.
The mutants that still survive are listed with their reasons in
``tb/README.rst`` under "Known survivors".
