release-06: release 2.1, the mend of the configuration's copy after a core reset
================================================================================

The release run of release 2.1. Each commit was cloned into a fresh folder
beside the working checkout, its ``build/`` linked to an empty folder, and
every step run with an empty HOME from one driver script that started each
step once the files it reads were written. Times are UTC on 2026-12-23.

First attempt, commit ``a67f07a``
---------------------------------

``make all eco`` and ``make grade-layout`` (06:14 to 06:18), then ``make
signoff RECORD=--record`` and ``make grade-signoff RECORD=--record`` side by
side. Both gave SIGNOFF PASS at both levels (release 1.0's top +43.1 ps setup
at SS, the grade's top +9.7 ps), but the grade's own checks failed in the
comparison of its top abstract with release 1.1's build::

    FAIL lef_compare: 270 differences

Release 1.x's top had been laid out again and its pins placed anew, so the
block no longer had the chip's pins (grade-08). The run was stopped during
``make eco-signoff``. Commit ``c11769b`` places every top's pins from release
1.1's plan, and the release run started again on it.

Release run, commit ``c11769b``
-------------------------------

1. ``make eco-source THREADS=8`` (07:41).
2. ``make all eco THREADS=8`` beside ``make grade-layout THREADS=8`` (07:41 to
   07:44).
3. ``make signoff RECORD=--record THREADS=8`` (release 1.0's build, 07:44 to
   08:40), then ``make eco-signoff RECORD=--record THREADS=8`` (release 1.1's
   build, 08:40 to 09:06), then ``make layout-digests``. In the ECO's sign-off
   the top's run was killed for want of memory after its coverage check,
   while two top runs, three DRC seeds and a CI trial ran on the machine, so
   it gave no verdict and the own checks that read it failed. The CI trial
   was stopped, and ``signoff run signoff/aln_top_eco1.toml --record`` (09:08
   to 09:37) and ``make eco-own-checks`` (09:37 to 09:48) ran again by hand
   in the same clone and environment, and ``signoff run
   signoff/aln_top_eco1.toml --release`` (09:39 to 10:03) beside them.
4. ``make grade-signoff RECORD=--record THREADS=8`` (07:44 to 08:39), then
   ``signoff run --release`` on ``aln_tile_1200`` and ``aln_top_1200``
   (08:39 to 09:24), then ``make handoff RELEASE=2.0`` and ``make
   handoff-check RELEASE=2.0`` at 4 threads (09:27 to 09:31).
5. Sign-off's DRC with ``--only drc --seed N`` on the tops of the grade and
   of release 1.1's build, each seed with its own ``--out``, in the working
   checkout's build, whose layouts have the same SHA-256 as the clone's (see
   Layouts).

Each sign-off run wrote its figures to the clone's ``runs/signoff.csv``, which
was then copied into the project: only the tops' rows changed.

Verdicts
--------

::

    SIGNOFF PASS aln_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aln_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS aln_tile-eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aln_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS aln_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS aln_tile_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aln_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS aln_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aln_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off figures
----------------

.. list-table:: The tops (the tiles' figures are release-05's, from the same
   layouts)
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - release 1.0's build
     - release 1.1's build
     - the grade
   * - setup, SS / TT / FF (ps)
     - +40.4 / +171.7 / +238.9
     - +40.4 / +171.7 / +239.0
     - +9.7 / +106.4 / +155.8
   * - hold, SS / TT / FF (ps)
     - +27.3 / +15.1 / +8.4
     - +27.3 / +15.1 / +8.4
     - +27.9 / +15.2 / +7.2
   * - power at TT (estimate)
     - 117.71 mW
     - 117.67 mW
     - 136.70 mW
   * - static drop
     - 12.21 mV
     - 12.21 mV
     - 11.54 mV
   * - cell area, signal wire
     - 5,214 um2, 344,723 um
     - 5,219 um2, 344,663 um
     - 5,022 um2, 326,538 um
   * - mutants caught, all / control
     - 28 of 30 / 15 of 20
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - bench, simulation time of the twelve runs
     - 18.3 s
     - 18.4 s
     - 18.3 s

Against release-05 (release 1.0 +45.0 / +9.2 ps, the grade +0.9 / +6.4 ps),
release 1.0's top lost 4.6 ps of setup and the grade's gained 8.8 ps.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - check
     - release 1.0's build
     - release 1.1's build
     - the grade
   * - flat timing, setup SS / hold FF
     - +30.1 / +8.2 ps
     - +30.0 / +8.2 ps
     - +9.2 / +7.1 ps
   * - SLVT share, gated flops
     - 9.5% (top 10.6%), 98.8%
     - 9.5% (top 10.6%), 98.8%
     - 18.2% (tile 20.3%, top 10.2%), 98.8%
   * - utilization entering placement
     - tile 57.9%, top 53.6%
     - tile 57.9%, top 53.6%
     - tile 57.9%, top 53.7%
   * - port registers from the mean arrival (SS)
     - tile +8.1 ps, top +21.5 ps
     - tile +8.1 ps, top +21.5 ps
     - tile +7.5 ps, top -14.4 ps
   * - IR split
     - 15.36 mV, 2.44%
     - 15.36 mV, 2.44%
     - 15.31 mV, 2.43%
   * - scan shift, four-state reset, gate check
     - PASS, PASS, 0 errors
     - PASS, PASS, 0 errors
     - PASS, PASS, 0 errors
   * - idle / partial / held reset, of full load
     - 4.5% / 54.2% / not judged (95.0%)
     - 4.5% / 54.2% / 5.2%
     - 4.6% / 54.1% / 5.4%
   * - LEF outline and pins against release 1.1's build
     -
     -
     - equal (69 and 313 pins); the self-test caught the moved pin

Layouts
-------

``make layout-digests`` in the clone gave these SHA-256 (first 16 digits; the
GDS figure is that of its records without the stream-out dates). The grade's
rows were read with ``signoff/gds_digest.py`` by hand. Every tile has
release-05's digests, and each top has the same digests in the working
checkout's build, where the DRC seeds ran.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - layout
     - ``6_final.def``
     - ``6_final.v``
     - GDS
   * - aln_tile
     - ``6998c780d7db7396``
     - ``a6b4db0e3b753c6e``
     - ``4e5dbd095af621b9``
   * - aln_top
     - ``0ade5c100ef3e86a``
     - ``6d0e5be02d66d847``
     - ``d50a22976b9096a5``
   * - aln_tile-eco1
     - ``8c49c93de8005a30``
     - ``da4b73889bb90104``
     - ``c1bc6336181976df``
   * - aln_top-eco1
     - ``8f9d64225c0e8fcd``
     - ``765c004a943ac090``
     - ``a6e1638cd3be108a``
   * - aln_tile_1200
     - ``9f380c905dc63414``
     - ``46d173c7f398f6ea``
     - ``0f858e3b8aa1ddee``
   * - aln_top_1200
     - ``c14f0c9167a861de``
     - ``eb2f910166c3965f``
     - ``81cd10d84e6de8af``

DRC windows
-----------

Every seed gave ``drc`` PASS with no violation. The windows of each top's
full run in the clone and of its seeds in the working checkout were counted
together with ``signoff/drc_windows.py``, as ``make drc-windows`` and ``make
grade-drc-windows`` do::

  aln_top-eco1: 563 of the die's 1219 windows checked, 46.2%
  aln_top-eco1: signal wire in checked windows 317722.2 of 344663.4 um, 92.2%
  DRC_WINDOWS PASS: 92.2% of the signal wire checked, 90% needed
  aln_top_1200: 559 of the die's 1219 windows checked, 45.9%
  aln_top_1200: signal wire in checked windows 300067.6 of 326538.3 um, 91.9%
  DRC_WINDOWS PASS: 91.9% of the signal wire checked, 90% needed

Each top took seeds 1 to 5 (with seeds 1 to 4, release 1.1's top stood at
91.0%). A sixth seed of the grade was stopped to free memory for the ECO's
sign-off. The tiles were not seeded again:
their layouts have the digests of the layouts that drc-02 (98.0% of the wire
of release 1.1's tile) and release-05 (94.1% of the grade's tile) checked.
The windows that no run checked (656 of release 1.1's top, 660 of the grade's,
with 7.8% and 8.1% of their wire) were not checked by other means.

``make handoff-check RELEASE=2.0`` passed with 112 figures. ``.ci/run`` in
another fresh clone of ``c11769b`` with an empty HOME passed (09:34 to 09:46,
beside the runs above).

Not run: the hand-off views of release 1.x's builds (``make handoff``
without ``RELEASE=2.0``), ``--release`` on release 1.0's build and on
release 1.1's tile, and the grade's sixth DRC seed.
