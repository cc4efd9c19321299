.. ============================================================================
.. 2026-12-23-pgp_top-ir-drop.rst : top IR drop over the buffer partition
.. ============================================================================

================================
Run record: top IR drop
================================

Run
===

The first whole sign-off run of ``pgp_top`` (2026-12-23 05:25, ``signoff run
signoff/pgp_top.toml --record``) failed its ``ir`` group. The top's share of
the drop budget is 2% a rail, from the bump feed points on M9 to the
partitions' M6 pins. The report's lines were::

    FAIL  ir           0 of 2 items passed, 609 s
            fail drop/VDD: 5.6519 % (at most 2), 39.6 mV at u_buf (224.286, 97.161)
            fail drop/VSS: 5.741 % (at most 2), 40.2 mV at u_buf (224.286, 96.777)

That run counted 88.8 mW. The four ``pgp_dim`` copies were missing from it,
because no whole run of ``pgp_dim`` had passed on its GDS. With them the top
takes 105.1 mW, of which ``pgp_buf`` takes 77.1 mW.

Cause
=====

The analysis takes the current of ``pgp_buf`` at the middle of each of its
M6 supply pins. Those pins are 0.288 um wide (1.3 ohm/um), and the nearest
top M7 strap was up to 5.4 um away, so the segment from the strap's via to
the middle of the pin alone dropped about 10 mV. Most of the rest lay in the
M8 and M9 straps next to each bump. Those straps were 1.6 um wide at a 25 um
pitch on layers of 0.4 ohm a square, and the two highest currents were
15 mA in one M9 segment beside a bump. The VSS pads also covered only one
strap of their net where VDD pads covered two.

Fix
===

The top's grid was made as strong as its layers allow: M7 straps of 0.544 um
(the widest of the layer's width table) every 5.4 um instead of 10.8 um, and
M8 and M9 straps of 2 um (the layers' maximum width) every 10 um instead of
1.6 um every 25 um. The M9 straps are offset so that two straps of each net
lie under every 16 um pad. The bumps stay on their 50 um checkerboard.

The fix was judged in a second checkout with only ``power`` and ``ir``
(``--only power,ir``), with the partitions' powers given as ``macro_mw``
from their own runs (77.121 mW and 4.0743 mW), since ``pgp_dim`` had no
passing run on its GDS yet. The rebuilt top lost 9.7 ps of setup slack,
with 78 ps left, and kept its hold slack.

The figures before and after the fix are given in the table below.

============================== ============== ==============
Figure                         Before         After
============================== ============== ==============
Power counted                  88.8 mW        105.1 mW
Drop, VDD                      5.65%          1.58%
Drop, VSS                      5.74%          1.32%
Feed points, VDD and VSS       80 and 80      160 and 160
Top setup slack at SS          +87.7 ps       +78.0 ps
Top hold slack at FF           +10.7 ps       +11.5 ps
============================== ============== ==============

The setup and hold figures are the final reports of the rebuilt top, not
sign-off's. The denser M7 straps take 22% of M7 over the partitions, and
the top still routed without a violation. DRC of the new grid had not been
judged when this record was written; the next whole run of the top judges
it.
