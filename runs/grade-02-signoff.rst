grade-02: first sign-off of the 1.2 GHz grade
==============================================

Both grade levels were built from their sources to GDS with the pin plan in
place (``make grade-layout``, eight threads) and signed off with ``--record``.

==========================  ==================  ==================
figure                      ``aln_tile_1200``   ``aln_top_1200``
==========================  ==================  ==================
verdict                     SIGNOFF PASS (27)   SIGNOFF PASS (29)
setup slack, SS / TT / FF   +37.8 / +145.5 /    +10.4 / +113.6 /
                            +193.0 ps           +164.9 ps
hold slack, SS / TT / FF    +27.1 / +15.1 /     +28.4 / +15.3 /
                            +8.9 ps             +7.7 ps
power at TT (sign-off)      9.23 mW             137.3 mW (estimate)
static drop, worst rail     3.78 mV             14.62 mV at u_tile7
clip rate                                       234.4 thousand a second
==========================  ==================  ==================

Sign-off judges the drop as a share of the typical corner's 0.70 V, and passed
the top at 2.09%. Against 0.63 V the top's 14.62 mV is 2.32%, over its 2.3%
share (14.49 mV), while the sum with the tile, 18.39 mV, stays under 3%. The
project's IR split check therefore fails at the top.

The drop sits at the tiles: the ten worst nodes of the top are the eight
tiles' supply points, 11.3 to 14.6 mV, while the top's own cells around tile 7
see at most 10 mV. Each tile draws 9.23 mW at 833 ps against 7.73 mW at
943 ps, and its M5 pins are fed only where the rail grid's M6 crosses them,
every 5.4 um. With the signed-off layout's cell powers and its grid rebuilt in
variants, the top's drop at tile 7 came to:

==========================================  ==========
grid variant                                VDD drop
==========================================  ==========
release 1.x's grid, rebuilt                 14.62 mV
M7 straps 0.816 um wide (0.544)             14.15 mV
M7 straps 1.088 um wide                     13.86 mV
M8 and M9 straps 2.0 um wide (1.6)          13.74 mV
M6 over each tile at 2.7 um, to M5 and M7   11.86 mV
==========================================  ==========

M8 and M9 are at their widest at 2.0 um, and a narrower pitch of the upper
straps is below their minimum of 6.4 um, so the grade takes the M6 feed over
the tiles (grade-03).

The own checks that need no top sign-off passed on these layouts: scan shift,
the four-state reset run and the gate check. The power check failed to run at
first: the repair leaves 194 full-adder carries in each tile unconnected, whose
drivers extraction rightly omits, and the check counted every driver without
parasitics against a bound of 1,000 (1,603 here). It now counts only drivers
whose net has a load, as the flat timing check does. With that, no driver is
bare, a top read without one tile's extraction still shows 18,958 and fails,
and the ratios passed: idle 4.5%, partial load 54.2%, held core reset 5.3% of
82.89 mW at TT.

Both abstracts compared equal to release 1.1's (69 and 313 pins). Sign-off's
DRC with seeds 1 and 2 added to the tile's full run checked windows holding
94.1% of the tile's routed signal wire.
