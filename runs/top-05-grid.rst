top-05: the top's grid reworked for static IR drop
===================================================

The first full sign-off of the top (top-04) read 4.77% of static drop on VDD
and 3.32% on VSS, against the top's share of 2.0%:

::

    fail drop/VDD: 4.7704 % (at most 2), 33.4 mV at u_tile3 (478.932, 25.92)
    fail drop/VSS: 3.3193 % (at most 2), 23.2 mV at u_tile0 (46.548, 25.92)

Three things added up:

- Each bump fed a single M9 strap (1.6 um wide, 0.4 ohm a square) at points
  that missed the M8 straps of its net by about 5 um, so the drop was 8 to
  12 mV even right under a pad.
- The M7 to M9 straps stood at a 21.6 um pitch.
- The tiles draw about twice the current per area of the logic around them
  (about 73 of the 107.7 mW of the top's sign-off power), and took it through
  36 vias of two cuts per net and tile, from M6 straps at a 10.8 um pitch.
  They read 9 to 15 mV more than the cells beside them.

The fix is in the grid and the bump map:

- M7, M8 and M9 straps at the 10.8 um pitch of M5, their widths unchanged.
- M6 straps at 5.4 um, which gives each tile 81 vias per net into its M5 pins
  instead of 36.
- Each 16 um pad (the same 43.2 um checkerboard, 25 per net, none over the
  notch) is centred between two M9 straps and two M8 straps of its net, and
  feeds both M9 straps at the two M8 crossings and midway between them.

We judged the variants with the router's own grid analysis on the placed
database, using the kit's sheet resistances and the instance powers of the
sign-off run. It reads the old grid a little above sign-off.

========================================  ======  ======
variant                                   VDD     VSS
========================================  ======  ======
old grid, old bump map                    5.26%   4.38%
M7 to M9 at 10.8 um, pads on two straps   2.21%   2.19%
and M6 at 5.4 um                          1.48%   1.13%
========================================  ======  ======

Sign-off's grid and IR checks on the rebuilt top then passed with
1.46%. The grid costs 8% of the M6 tracks, of which 6.4% were used, and
moves the timing little: extracted SS setup +37.5 ps, FF hold +8.8 ps, no
overflow and no router violations.

A full sign-off of the rebuilt top followed. Every check that had ended by
the time of this record passed, the IR drop among them (1.46% on VDD, 1.29% on
VSS, fed at the 150 points of each rail's bumps):

::

    PASS  slack        42 of 42 items passed, 1542 s
    PASS  clocks       16 of 16 items passed, 2041 s
    PASS  sdc          21 of 21 items passed, 2042 s
    FAIL  ir           2 of 3 items passed, 2079 s
            fail pending/*: nothing fails under the pending row aln_top:ir: remove the row
    PASS  routing      6 of 6 items passed, 2650 s

The ir check failed only on our own pending row, which is removed. The run
ended with 27 checks passed, drc and mutants among them, and open only on
levels (the tile's own run is open) and record:

::

    PASS  mutants      2 of 2 items passed, 3609 s
    PASS  drc          3 of 3 items passed, 4482 s
    SIGNOFF FAIL aln_top (not signed off): 27 passed; failed: ir; open: levels, record

The IR split on this run's report and the tile's passes:

::

    ir_split: tile 0.38% (limit 1.0%) + top 1.46% (limit 2.0%) = 1.84%, at most 3.0%
    ir_split: PASS

The top's figures were not recorded with ``--record`` in this run, so its
record row stays on the pending list.
