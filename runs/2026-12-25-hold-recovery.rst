.. ============================================================================
.. 2026-12-25-hold-recovery.rst : hold repair at its causes, trial builds
.. ============================================================================

=====================================================
Positano-GP slice: run record, hold repair recovered
=====================================================

.. sectnum::

Starting point
==============

Release 1.2 placed 10,937 hold buffers: 265 in each ``pgp_dim``, 4,848 in
``pgp_buf`` and 5,029 in the top. The run record "hold buffers of release 1.2"
measures where they sit and what each endpoint needs at FF on the extracted
layouts. Its findings that set the fixes below are these.

- Hold was repaired twice, on placement estimates in the clock tree stage
  and again on global-route estimates. The global-route estimate, made from
  the kit's wire values alone, put the FF clock latency of ``pgp_buf``'s
  registers 20 to 46 ps late (30 ps on average) and their spread at 45 ps
  against 23 ps after extraction. At the top it put the deep capture leaves
  60 to 67 ps late and the partitions' clock pins 21 to 33 ps late, so that
  paths launched from the partitions looked 20 to 47 ps tighter than they
  are. None of the 2,337 buffers at the join, line output and register
  block is needed on the extracted layout.
- The repair padded ends that already met its margin. The route stage's pass
  at the top logged 142 ends under 10 ps, one of them under zero, and put
  1,605 of its 2,295 buffers on ends with 10 to 50 ps of slack.
- The kit's hold cells were barred with every thin xp cell, so a 35 ps need
  took three to five buffers of 12 to 17 ps.
- The partition inputs had a minimum delay of 0 ps, although a top register
  drives each of them with at least 21 ps of clock to output at FF. The
  partitions padded their inputs for it: 2,408 buffers in ``pgp_buf`` and
  260 in each ``pgp_dim``.

The sizing passes before each hold repair were looked at as well. At most
95 of the 895 endpoints of the top's route-stage pass have a threshold swap
of that stage on their final hold path, so the sizing explains little of it.
Restricting the route stage's setup repair to failing paths (trial T2) left
``pgp_buf``'s hold passes as large and cost ``pgp_dim`` 12 ps of setup, so
it was dropped.

Fixes
=====

The fixes were put in together in commit 7b0892b and its router hooks
(commit 6294c63).

Hold repair once, on global routes
   The clock tree stage repairs setup alone. Hold is repaired in the route
   stage only, after its setup repair, so no padding made on placement
   estimates is undone or doubled later.

Estimates from the extraction rules for hold
   The hold repair, and the top's second repair of its inputs, time on
   estimates that the router makes from the kit's extraction rules. On the
   global routes of ``pgp_buf`` these put each register's FF clock arrival
   within -6.7 to +3.3 ps of extraction (1.6 ps standard deviation), against
   +20 to +46 ps with the wire values. Setup repair keeps the wire values,
   whose margins have carried the slack of the earlier releases. Estimates
   with the rules throughout (T6) cut ``pgp_dim``'s hold cells to 4 but left
   it 9.8 ps of setup, and balancing the tree on them (T8) spread the top's
   clock by 50 ps, so neither was kept.

Hold cells
   Hold repair alone may add HB3xp67 and HB4xp67 (RVT), 30 and 40 ps at FF
   for 0.08 and 0.10 um2. Their pins stand at the cell's edges, and detailed
   routing of every level was clean with them. With HB1xp67 and HB2xp67 also
   allowed (T3), the repair strung 2,435 HB1 cells, a buffer's delay each,
   in ``pgp_buf``.

Padding to the margin alone
   The repair pads only the ends under its margin and keeps nothing further
   in hand at ends that meet it. The margin is 14 ps at every level: 8 ps,
   as before in the partitions, and 6 ps for the estimate's error at the
   clock leaves. With 8 ps (T9) the extracted hold of ``pgp_buf`` fell to
   1.6 ps, and its clock trim was taken back whole.

Partition input budgets
   Every input of ``pgp_dim`` and ``pgp_buf`` has a minimum delay of 20 ps in
   both modes ("Positano-GP slice: partition port budgets", section
   "Budgets"). The rest of the boundary's hold check is made at the top
   against the partitions' fast views, and by flat timing.

The top's inputs
   The top repairs its core clock inputs (``tin_*``, ``lout_ready`` and the
   fifteen core scan inputs) once more against a minimum input delay of -16
   ps, up from -6 ps on the ``tin_*`` inputs alone. Flat timing counts them
   from the registers of the whole hierarchy, and the clock trim slows the
   tuple input's leaves, which are the earliest of the level. With -6 ps the
   flat hold at FF was +0.4 ps (T11), and with the tuple inputs alone at -16
   ps +2.5 ps at ``lout_ready`` (T16).

Clock trim
   A swap set that breaks a floor is no longer taken back whole. Each swap is
   then tried alone and kept where setup at SS and hold at FF stay above
   their floors. The trim stage is now part of the route stage's stamp.

Setup margins
   Without the clock tree stage's hold passes, the sizing on global routes
   ended nearer its aim, and the final setup slack of ``pgp_dim`` fell from
   +49.3 to +38.7 ps in the flow's extraction (T7). The setup margin is 20 ps
   in every level, which gives back the slack of release 1.2 (+88.4 ps in
   ``pgp_dim``, +19.5 ps in ``pgp_buf`` against +18.6, +68.7 ps at the top
   against +59.6).

Trial builds
============

Each trial was a whole build of the levels it changed, in a scratch
checkout at 8 threads, from the flow of commit 35407f6 with the changes
named. The figures are the flow's own, from ``6_final`` with extracted
parasitics (setup at SS, hold at FF, in ps) and from its clock reports; hold
cells are the cells named ``hold*`` in ``6_final``. They are given in the
table below, with the release 1.2 layouts (R14) first.

===  ==============================  ========  ========  ========  =================  ================  ===============  =========
Run  Change                          Dim hold  Buf hold  Top hold  Setup dim/buf/top  Hold dim/buf/top  Skew SS buf/top  Flat hold
===  ==============================  ========  ========  ========  =================  ================  ===============  =========
R14  release 1.2                     265       4,848     5,029     49.3/18.6/59.6     12.4/5.6/11.7     21.4/21.4        n.r.
T2   HB1 to HB4, route stage setup   166       4,513     n.r.      n.r.               n.r.              n.r.             n.r.
     repair on failing paths
T3   hold repair on global routes    145       3,717     n.r.      n.r./29.3/n.r.     n.r./5.9/n.r.     n.r.             n.r.
     alone
T4   and HB3 and HB4 alone           134       3,196     n.r.      37.6/n.r./n.r.     12.8/n.r./n.r.    n.r.             n.r.
T5   and partition inputs at 20 ps   100       2,781     3,295     39.3/12.5/67.5     13.2/4.2/13.0     n.r.             n.r.
T6   and extraction rules in every   4         2,324     1,349     9.8/38.3/72.4      8.8/8.6/11.6      n.r./37.5        n.r.
     estimate
T7   rules in the hold repair alone  100       2,476     1,158     38.7/38.3/91.2     13.0/8.6/8.7      26.1/27.0        n.r.
T8   and the tree balanced on rules  79        2,356     3,013     27.1/23.3/88.4     9.5/9.3/12.9      17.6/50.3        n.r.
T9   T7, padding to the margin       9         1,084     1,220     88.8/22.9/79.8     10.3/1.6/7.1      36.2/36.5        n.r.
     alone, dim setup margin 20
T10  and hold margin 14              99        1,776     1,082     88.4/11.8/54.7     14.5/8.3/8.0      23.3/23.5        n.r.
T11  and buf setup margin 20         99        1,773     860       88.4/19.5/79.6     14.5/7.4/6.5      20.5/21.7        +0.4
T12  and the trim floors with the    99        1,773     860       n.r./n.r./85.9     n.r./n.r./9.7     20.5/44.5        +6.8
     inputs' reserve
T13  T11, tuple inputs at -16 ps     99        1,773     1,336     n.r./n.r./49.0     n.r./n.r./8.6     20.5/30.0        +6.2
     with trim floor 8
T14  and swaps tried one by one      99        1,773     1,336     n.r./n.r./40.4     n.r./n.r./10.4    20.5/36.7        n.r.
T15  and trim floor 5                99        1,773     1,336     n.r./n.r./46.1     n.r./n.r./7.1     20.5/21.7        +6.6
T16  and top setup margin 20         99        1,773     1,336     88.4/19.5/69.0     14.5/7.4/7.1      20.5/21.4        +2.5
T17  and every core input at -16 ps  99        1,773     1,350     88.4/19.5/68.7     14.5/7.4/10.1     20.5/21.4        +7.4
===  ==============================  ========  ========  ========  =================  ================  ===============  =========

T17 is commit 7b0892b. Its DEF files equal byte for byte those of the build
of that commit in the working checkout (R15) and in the release checkout.
T8's top spread is that after its trim. Before its trim ``pgp_buf`` of T3
spread 33.3 ps. T12 has no trim at the top, since
every swap broke the hold floor of the inputs' reserve.

Results
=======

Release 1.3 (R15) holds 3,519 hold cells against 10,937: 99 in each
``pgp_dim``, 1,773 in ``pgp_buf`` and 1,350 in the top. The split by class
and the need of each group on the extracted layout are in the run record
"hold cells of release 1.3". No hold path misses at FF on the extracted
layout, but 165 endpoints of ``pgp_buf`` lie under the 14 ps margin, the
worst at 7.4 ps: there the estimate proved up to 8.3 ps optimistic, more
than the 6 ps that the margin allows for. Sign-off's figures of the release are in the run
record "Release 1.3".

ECO 1 on the new ``pgp_buf`` adds 245 cells (154 from the patch and 91
buffers of its repair), against 263 in release 1.2, and reaches +21.0 ps
of setup and +4.5 ps of hold at FF in the flow. Revision A1 rewires 47 of
the top's spare cells, as before, with no cell added, moved or resized.

Not checked
===========

The trials were judged by the flow's extraction and its own flat timing
check, not by sign-off. Only T17 was signed off. The trial with the tree
balanced on the extraction rules (T8) was not followed further, so the
reason for its top-level spread is not known. Shift mode was timed only by
the flat check of the release run.
