release-05: release 2.0, the 1.2 GHz grade, with releases 1.0 and 1.1 rebuilt
==============================================================================

The release run of release 2.0. Commit ``78a8161`` was cloned into a fresh
folder beside the working checkout, its ``build/`` linked to an empty folder,
and every step run with an empty HOME, from one driver script that started
each step once the files it reads were written. Times are UTC on 2026-12-22.

1. ``make eco-source THREADS=8`` (17:54), alone, since both builds below read
   the patched copy of the sources.
2. ``make all eco THREADS=8`` (releases 1.0 and 1.1 to GDS, 17:54 to 17:57)
   beside ``make grade-layout THREADS=8`` (release 2.0 to GDS, 17:54 to
   17:56).
3. ``make signoff RECORD=--record THREADS=8`` (release 1.0, 17:57 to 18:47),
   then ``make eco-signoff RECORD=--record THREADS=8`` (release 1.1, 18:47 to
   19:37), then ``make layout-digests``. Each ran ``signoff run`` on both
   levels and then the project's own checks, and ended without a make error.
4. ``make grade-signoff RECORD=--record THREADS=8`` (release 2.0, 17:57 to
   18:46): ``signoff run`` with ``--record`` on ``aln_tile_1200`` and
   ``aln_top_1200``, and ``make grade-own-checks``. It ended without a make
   error.
5. ``signoff run signoff/aln_tile_1200.toml --release -j 8`` (18:46 to 18:54)
   and then ``signoff run signoff/aln_top_1200.toml --release -j 8`` (18:54 to
   19:28), each with its own ``--out``.
6. ``make handoff RELEASE=2.0 THREADS=4`` and ``make handoff-check
   RELEASE=2.0 THREADS=4`` (18:46 to 18:54), both without an error.
7. Sign-off's DRC with ``--only drc --seed N`` on the grade's layouts, each
   seed with its own ``--out``: the tile's seeds 1 and 2 (17:56 to 18:06),
   the top's seeds 1 to 8 (18:06 to 20:15), three or four at a time
   at ``-j 3`` or ``-j 4``; then ``make grade-drc-windows``.

The clone's ``runs/signoff.csv`` was the same after every ``--record`` as
before it: each run wrote the figures that releases 1.0 and 1.1 (release-04)
and the grade (grade-07) had recorded. The clone's ``signoff/pending`` held
only the two rows of the grade's DRC window coverage, the project's own keys,
during every run of this record.

Verdicts
--------

Release 1.0 (step 3)::

    SIGNOFF PASS aln_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aln_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release 1.1, with ``--record`` (step 3)::

    SIGNOFF PASS aln_tile-eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aln_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Release 2.0, with ``--record`` (step 4)::

    SIGNOFF PASS aln_tile_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aln_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release 2.0, with ``--release`` (step 5)::

    SIGNOFF PASS aln_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aln_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every status line of the four runs of releases 1.0 and 1.1 equals
release-04's but the times and the lock, which now holds one item more (the
grade's two limits files). The grade's status lines, and those of the two
``--release`` runs, are in ``signoff-excerpts/release-05.txt``.

Sign-off figures
----------------

The grade's figures equal grade-07's, the run that built the grade's
previous commit ``e9e68f5`` in a clean clone (the commits since change only
records and documents): tile setup +37.8 / +145.5 / +193.0 ps and hold
+27.1 / +15.1 / +8.9 ps (SS / TT / FF), top setup +0.9 / +114.8 / +166.3 ps
and hold +26.2 / +14.4 / +6.4 ps; tile power 9.231 mW and top 137.22 mW at
TT (an estimate); the top's cell area 5,089 um2 and signal wire 333,478 um;
clip rate 234.38 thousand clips a second (5,122 cycles). The ``--release``
runs passed ``record`` (17 items at the tile, 21 at the top) against these
figures.

Own checks
----------

Step 3's own checks on releases 1.0 and 1.1 and step 4's on the grade all
passed, with the figures of release-04 and grade-07:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - check
     - release 1.0
     - release 1.1
     - release 2.0
   * - flat timing, setup SS / hold FF
     - +42.4 / +8.2 ps
     - +42.4 / +8.2 ps
     - +3.1 / +6.4 ps (shift +667.3 / +6.4 ps)
   * - SLVT share, gated flops
     - 9.1%, 98.8%
     - 9.1%, 98.8%
     - 18.1% (tile 20.3%, top 9.9%), 98.8%
   * - utilization entering placement
     - tile 57.9%, top 53.6%
     - tile 57.9%, top 53.6%
     - tile 57.9%, top 53.7%
   * - port registers from the mean arrival (SS)
     - tile +8.1 ps, top +9.3 ps
     - tile +8.1 ps, top +9.3 ps
     - tile +7.5 ps, top +20.6 ps
   * - IR split
     - 15.37 mV, 2.44%
     - 15.37 mV, 2.44%
     - 15.32 mV, 2.43% (tile 0.60%, top 1.83%)
   * - scan shift, four-state reset, gate check
     - PASS, PASS, 0 errors
     - PASS, PASS, 0 errors
     - PASS, PASS, 0 errors
   * - idle / partial / held reset, of full load
     - 4.7% / 54.2% / not judged
     - 4.7% / 54.2% / 5.4%
     - 4.9% / 54.3% / 5.7%
   * - LEF outline and pins against release 1.1
     -
     -
     - equal (69 and 313 pins); the self-test caught the moved pin

``make handoff-check RELEASE=2.0`` passed with 112 figures, as in grade-07.

Layouts
-------

``make layout-digests`` read the final DEF, netlist and GDS of releases 1.0
and 1.1 in this build. The DEF and netlists give the SHA-256 that release-04
recorded, and each GDS gives release-04's digest once its stream-out dates
are zeroed; the raw GDS digests differ only by those dates:

.. list-table:: SHA-256 (first 16 digits); the GDS figure is that of its
   records without the dates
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
     - ``935ddb408a6ddf47``
     - ``c467dbfd4bde9c97``
     - ``22133d820ac16794``
   * - aln_tile-eco1
     - ``8c49c93de8005a30``
     - ``da4b73889bb90104``
     - ``c1bc6336181976df``
   * - aln_top-eco1
     - ``f7fa3c0872348676``
     - ``dc6d5e42889fc8fa``
     - ``3037f8a7e4c95906``
   * - aln_tile_1200
     - ``9f380c905dc63414``
     - ``46d173c7f398f6ea``
     - ``0f858e3b8aa1ddee``
   * - aln_top_1200
     - ``4ed9a14ca4b9d69b``
     - ``8fb253b55563e060``
     - ``ba4339adefd19984``

The grade's rows were read by hand with ``signoff/gds_digest.py`` on this
build; there is no earlier digest of the grade's layouts to compare them
with. The grade's layout pictures drawn by this build are those of grade-07
committed here: the top's byte for byte, the tile's but for the time stamp
that the picture carries.

DRC windows
-----------

Every seed's run gave ``drc`` PASS with no violation. ``make
grade-drc-windows`` (20:15 to 20:17) counted the windows of the full run and
of the seeds together::

  aln_tile_1200: 46 of the die's 50 windows checked, 92.0%
  aln_tile_1200: signal wire in checked windows 51167.2 of 54376.5 um, 94.1%
  DRC_WINDOWS PASS: 94.1% of the signal wire checked, 90% needed
  aln_top_1200: 666 of the die's 1219 windows checked, 54.6%
  aln_top_1200: 149 windows left unplaced, each fitting only places without signal wire
  aln_top_1200: signal wire in checked windows 317814.7 of 333477.8 um, 95.3%
  DRC_WINDOWS PASS: 95.3% of the signal wire checked, 90% needed

With the full run and seeds 1 to 4 the top stood at 89.5%, and seeds 5 to 8,
which were already running, took it to 95.3%. The new windows each seed added
fell from 91 (seed 1) to 34 (seed 8). The tile's seeds added 8 and 2
windows. The windows of the tile (4 of 50) and
the top (553 of 1,219) that no run checked were not checked by any other
means; they hold 5.9% and 4.7% of the routed signal wire. With this record
the two coverage rows leave ``signoff/pending``, which is then empty.
