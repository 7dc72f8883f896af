drc-02: DRC coverage of the ECO'd layouts by signal wire
=========================================================

Sign-off's DRC draws its sample of windows with a weight that grows with the
signal wire in each window, so windows over the SRAMs, the notch and sparse
regions are rarely drawn, and the count of windows checked climbs slowly with
seeds (drc-01). The bar is now the share of each level's routed signal wire,
all layers summed, that lies inside windows checked by some recorded sign-off
DRC run: at least 90% for ``aln_tile-eco1`` and ``aln_top-eco1``. The share
of windows is reported beside it, with every marker found.

Method
------

``signoff/drc_windows.py`` (``make drc-windows``) now places every checked
window on the die. Sign-off cuts the die's box into ceil(W / 10) by
ceil(H / 10) equal windows (9.35 x 9.50 um on the tile, 9.91 x 9.86 um at the
top), and each window's clipped GDS holds, in die coordinates, the shapes that
touch the window grown by 0.6 um. A window's place is the grid cell whose
grown box holds all but a few of its shapes, and where two cells fit, the one
whose routed wire the GDS holds. Windows that hold only the die and notch
outlines and a tap cell (113 over the notch at the top, over all runs) fit only places
without signal wire and are left unplaced, which cannot change the wire
share. The wire comes from the NETS section of the final DEF, cut at the
window borders. The script fails on a missing report, GDS or DEF, on an
unparsed DEF line and on a window with two places that both hold wire. This
was seen on a truncated DEF (``ends inside the NETS section, after 6970 of
18066 nets``), a missing DEF and a DEF with one diagonal segment.

Counted by place, the three top runs of drc-01 checked 409 windows, where
drc-01's count by shape signature gave 425. The signature count was high,
not low as drc-01 said, because a window at the die's edge or beside the
notch can be cut with different halo content in two runs.

Runs
----

The ECO'd layouts of release-03 (commit ``d453006``), unchanged. Besides the
full sign-off runs and seeds 1 and 2 of drc-01, seeds 3 and 4 of the top ran
side by side at 4 threads each (4,797 and 5,046 s), and then seeds 5 and 6
(4,522 and 4,550 s), to leave a margin over the bar::

    signoff run signoff/aln_top_eco1.toml --only drc --seed N -j 4 --out build/drc-seeds/aln_top-eco1-seedN

All four passed, with 0 violations. The tile needed no further seed.

.. list-table:: Top, after each run
   :header-rows: 1

   * - runs
     - windows checked
     - signal wire checked
   * - default sample (release-03)
     - 224 of 1,219 (18.4%)
     - 65.4%
   * - and seed 1
     - 322 (26.4%)
     - 75.9%
   * - and seed 2
     - 409 (33.6%)
     - 83.2%
   * - and seed 3
     - 477 (39.1%)
     - 87.4%
   * - and seed 4
     - 532 (43.6%)
     - 90.6%
   * - and seed 5
     - 573 (47.0%)
     - 92.0%
   * - and seed 6
     - 607 (49.8%)
     - 93.4%

``make drc-windows`` on all recorded runs::

    drc_windows: 48 of the die's 50 windows checked, 96.0%
    drc_windows: signal wire in checked windows 51692.3 of 52734.3 um, 98.0%
    DRC_WINDOWS PASS: 98.0% of the signal wire checked, 90% needed
    drc_windows: 607 of the die's 1219 windows checked, 49.8%
    drc_windows: 113 windows left unplaced, each fitting only places without signal wire
    drc_windows: signal wire in checked windows 308161.4 of 329794.2 um, 93.4%
    DRC_WINDOWS PASS: 93.4% of the signal wire checked, 90% needed

Markers
-------

No run found a violation. Every marker is in a rule that sign-off reports as
a stock marker and does not judge, as in every sign-off run. Summed over the
windows of all runs (a window checked twice counts twice):

.. list-table::
   :header-rows: 1

   * - level
     - markers by rule
   * - aln_tile-eco1
     - M1.S.2 3,237, LIG.S.4-5 3,237, V4.M5.AUX.2 3,046, V2.M3.AUX.2 1,523,
       M4.S.5 414, V0.S.1 140, LIG.LISD.S.7 32, M4.S.3 10, M4.S.4 8
   * - aln_top-eco1
     - V7.M8.AUX.2 145,108, V6.M7.AUX.2 54,343, V4.M5.AUX.2 42,640,
       LIG.S.4-5 16,579, M1.S.2 16,534, V2.M3.AUX.2 16,494, V5.M6.AUX.2
       13,576, M4.S.5 2,838, V0.S.1 721, LIG.LISD.S.7 456, M5.S.5 268,
       GATE.S.1 98, M4.S.3 60, M4.S.4 24, V1.S.4 10, LIG.SDT.S.8 4

With four seeds the top stood 0.6% of the wire over the bar, about what
the four unchecked windows with the most wire held, so seeds 5 and 6 were
run as well. The unchecked windows with the most wire now hold 499.7 and
496.3 um (columns 7 and 8, rows 6 and 5). The windows left unchecked are
those that the weighted draw rarely picks, and the windows of the tile (2 of
50) and the top (612 of 1,219) that no run checked were not checked by any
other means.
