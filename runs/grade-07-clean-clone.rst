grade-07: the grade built again from a clean clone, with its hand-off views
===========================================================================

Commit ``e9e68f5`` was cloned into a fresh folder beside the working checkout,
its ``build/`` linked to an empty folder, and every step run with an empty
HOME from one driver script, on 2026-12-22 (UTC):

1. ``make eco-source``, then ``make grade-layout THREADS=8`` (14:42 to 14:49)
   beside ``make all eco THREADS=8`` (release 1.0 and 1.1 layouts, 14:42 to
   14:52), which the LEF comparison reads.
2. ``make grade-signoff RECORD=--record THREADS=8`` (14:52 to 16:22): sign-off
   of both grade levels with ``--record`` and ``make grade-own-checks``. It
   ended without a make error.
3. ``make handoff RELEASE=2.0 THREADS=4`` and ``make handoff-check RELEASE=2.0
   THREADS=4`` (16:22 to 16:31), both without an error.

The release sign-off of releases 1.0 and 1.1 and the grade's DRC seeds 3 and
4 were started in the same run and stopped unfinished, to leave the machine to
steps 2 and 3; they gave no figures. This was not the release run, which is
still to come.

Verdicts
--------

::

  SIGNOFF PASS aln_tile_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS aln_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The printed summaries are in ``signoff-excerpts/grade-07.txt``.

The tile's recorded figures equal grade-06's. The top's do not: the clean
build places the top against the tile's new timing views (its scan outputs on
SLVT), where grade-06 had kept grade-05's placement and laid the top out again
from clock tree synthesis only. Against grade-06 the top reads:

==========================  ===============  ===============
figure                      grade-06         grade-07
==========================  ===============  ===============
setup slack, SS             +6.6 ps          +0.9 ps
hold slack, FF              +6.8 ps          +6.4 ps
cell area                   5,002.9 um2      5,089.0 um2
signal wire                 332,116 um       333,478 um
power at TT (estimate)      137.2 mW         137.2 mW
==========================  ===============  ===============

The setup and hold figures at the other corners: tile +37.8 / +145.5 /
+193.0 ps setup and +27.1 / +15.1 / +8.9 ps hold (SS / TT / FF); top +0.9 /
+114.8 / +166.3 ps setup and +26.2 / +14.4 / +6.4 ps hold. The top's worst
setup paths at SS run from ``scan_en`` to the ring registers
``u_ring.holding`` and ``u_ring.shift`` (+0.9 to +2.4 ps), under the
core-to-ring bound. ``runs/signoff.csv`` holds this run's figures.

Own checks
----------

::

  flat_timing func SS: setup WNS 3.1 ps, hold WNS 26.2 ps; func FF: setup 163.2 ps, hold 6.4 ps; shift: setup 667.3 ps, hold 6.4 ps; PASS
  shares SLVT: 18.1% of 178415 cells (tile 20.3%, top 9.9%), target at most 28%
  shares gating: 98.8% of 31971 registers behind a clock gate (tile 99.5% of 3305, top 95.7% of 5531)
  shares utilization entering placement: tile 57.9% (target 58%), top 53.7% (target 54%); PASS
  clock_report aln_tile SS core_clk: 71 port registers from -0.6 to +7.5 ps of the mean
  clock_report aln_top SS core_clk: 326 port registers from -11.1 to +20.6 ps of the mean; PASS
  ir_split: tile 3.78 mV, 0.60% (limit 0.7%) + top 11.54 mV, 1.83% (limit 2.3%) = 15.32 mV, 2.43% of 0.63 V; PASS
  SCAN_SHIFT PASS, RESET_X PASS, GATE_CHECK PASS
  idle_power_pct 4.9 (5.2 from a random two-state start), partial_power_pct 54.3 (54.4), reset_hold_power_pct 5.7 (5.7); PASS
  lef_compare: PASS (69 pins), PASS (313 pins); its self-test caught the moved pin bc_compute

The flat check's worst path in the functional mode at SS is again
``scan_en`` to the tiles' ring (+3.1 ps).

Hand-off read-back
------------------

``make handoff-check RELEASE=2.0`` passed with 112 figures (91 compared and
within their tolerance, 21 not compared with their reason). The slow,
typical and fast timing views of both levels agree with the layout's own
port timing; ``rect_valid``, which missed by up to 7.7 ps on grade-05's top,
is within its tolerance on this one. The crossing bound of ``scan_en`` and the
reset ports' bounds are listed as not compared, since a timing model cannot
hold a bound that ignores the clock latency.

DRC windows
-----------

Sign-off's full runs checked 36 of the tile's 50 windows and 244 of the top's
1,219, all clean. Alone they hold 75.8% of the tile's routed signal wire and 66.1% of
the top's (``signoff/drc_windows.py`` on this build, run by hand with the full
runs only). The seeds of these layouts did not finish in this run, so the
coverage item stays open at both levels in ``signoff/pending``.
