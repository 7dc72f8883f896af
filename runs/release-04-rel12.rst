release-04: release 1.2, with releases 1.0 and 1.1 rebuilt under its tests
=============================================================================

The release run of release 1.2. We cloned commit ``dab92ee`` into a fresh
folder beside the working checkout, linked its ``build/`` to an empty folder,
and ran every step with an empty HOME, from one driver script that started
each step once the figures it needs were written. Times are UTC on
2026-12-21.

1. ``make signoff RECORD=--record THREADS=8`` (release 1.0), 21:01 to 22:38.
   It rebuilt both levels from their sources to GDS (about 5 minutes), ran
   ``signoff run`` with ``--record`` on the tile and the top, and then the
   project's own checks. Its log ends without a make error.
2. ``make eco-signoff RECORD=--record THREADS=8``, from 22:09, once step 1's
   top had its verdict: ``make eco`` (the patched copy of the sources, its
   synthesis and the ECO of both levels), ``signoff run`` with ``--record`` on
   ``aln_tile-eco1`` and ``aln_top-eco1``, and ``make eco-own-checks``.
   It ended at 23:43 without a make error.
3. ``signoff run signoff/aln_tile_eco1.toml --release -j 4`` (22:27 to
   22:51) and ``signoff run signoff/aln_top_eco1.toml --release -j 8``
   (23:21 to 00:14 the next day), each with its own ``--out``, each started once step 2 had
   written that level's figures.

The clone's ``runs/signoff.csv`` was the same after every ``--record`` as
before it: each run wrote the figures that release 1.1 had recorded.

Verdicts
--------

Release 1.0 (step 1)::

    SIGNOFF PASS aln_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aln_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release 1.1, with ``--record`` (step 2)::

    SIGNOFF PASS aln_tile-eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aln_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Release 1.1, with ``--release`` (step 3)::

    SIGNOFF PASS aln_tile-eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aln_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

With ``--record`` sign-off writes the figures and does not compare them, so
``record`` is not applicable there; release-03's rebuild of release 1.0 ran
without it and passed ``record``. The lock holds only the two limits files
now (two items, where release-03 had three). The printed summaries of the six
runs are in ``signoff-excerpts/release-04.txt``.

Sign-off figures
----------------

Every figure of each run's report equals that of the same configuration in
release-03, read from both reports: timing at every corner, clock latency and
skew, drop, power, cells, wire, coverage (100% of lines and branches), DRC
(clean on 36 of 50 tile windows and 244 of 1,219 top windows, the same
sample) and the bench's figures. The one figure that differs is the bench's
simulation time: tile 2.26 s (2.17), top 32.65 s (31.78), tile-eco1 2.77 s
(2.76), top-eco1 35.16 s (28.67), all under 40 s, each measured while other
runs shared the machine.

The mutant draws:

.. list-table:: Caught of 30 / 20, all / control, default draw
   :header-rows: 1

   * - configuration
     - release-03
     - release-04
     - survivors
   * - aln_tile
     - 30 / 20
     - 30 / 20
     - none
   * - aln_top
     - 28 / 15
     - 28 / 15
     - 9, 29; 93, 95, 103, 105, 106 (the gate check catches all, bench-06)
   * - aln_tile-eco1
     - 30 / 20
     - 30 / 20
     - none
   * - aln_top-eco1
     - 29 / 18
     - 29 / 18
     - 9; 93, 95 (the gate check catches 93 and 95, bench-06)

Own checks
----------

Step 1's own checks on release 1.0, all PASS with release-02's figures:
flat timing setup +42.4 ps (SS) and hold +8.2 ps (FF); 98.8% of registers
gated and 9.1% SLVT; port registers within 8.1 ps (tile) and 9.3 ps (top) of
the mean clock arrival; IR split 15.37 mV, 2.44% of 0.63 V; every scan chain
shifting; the four-state reset with 0 unknown outputs on the RTL and the
synthesized netlists; idle 4.7% and partial load 54.2% of full load; and the
gate check's six runs with 0 errors.

Step 2's ``make eco-own-checks`` on release 1.1, all PASS with release-03's
figures: the same flat timing, shares (cells 16,591 and 36,241 placed),
clock report and IR split; every chain shifting; the four-state reset with 0
unknown outputs on the RTL and the final netlists but ``scan_out``, which is
unknown after a reset on 2,793, 22,856 and 23,264 edges and is counted, not
judged; idle 4.7% (4.9%), partial load 54.2% (54.3%) and held reset 5.4%
(5.4%) of full load, from four states (a random two-state start), with no
SRAM access in the held reset's window; and the gate check with the patched
bench, six runs with 0 errors.

Layouts
-------

``make layout-digests`` read the final DEF, netlist and GDS of the four
layouts in this build and in release-03's build folder, which is still on
this machine and whose GDS and sign-off netlists match the SHA-256 that
release 1.1's hand-off manifests give. The DEF and netlists are the same byte
for byte. Each GDS differs in its bytes, and only in the dates of BGNLIB and
BGNSTR that the stream-out writes: with those zeroed, the record streams are
the same. Sign-off's own netlists of the layouts (``layout/final.v`` of each
run) are the same byte for byte as release-03's as well.

.. list-table:: SHA-256 (first 16 digits) of release 1.2's final files; the
   GDS's second figure is that of its records without the dates
   :header-rows: 1
   :widths: 16 28 28 28

   * - layout
     - ``6_final.def``
     - ``6_final.v``
     - GDS
   * - aln_tile
     - ``6998c780d7db7396``
     - ``a6b4db0e3b753c6e``
     - ``8a4c59962bbed6cd``; ``4e5dbd095af621b9``
   * - aln_top
     - ``935ddb408a6ddf47``
     - ``c467dbfd4bde9c97``
     - ``9a3e54ef95a4ca85``; ``22133d820ac16794``
   * - aln_tile-eco1
     - ``8c49c93de8005a30``
     - ``da4b73889bb90104``
     - ``f3b07b9d9bb650d1``; ``c1bc6336181976df``
   * - aln_top-eco1
     - ``f7fa3c0872348676``
     - ``dc6d5e42889fc8fa``
     - ``58c1f79355c4d6fd``; ``3037f8a7e4c95906``

Release 1.1's GDS digests without dates are the same, and its raw GDS
digests are those of its manifests (for example ``0ac7ba2b623343ca`` for
``aln_tile-eco1`` and ``4cbdafb2b4601366`` for ``aln_top-eco1``).
``signoff/gds_digest.py`` was seen to fail on a GDS cut after its first
megabyte (``record 80173 at byte 999966 runs past the end of the file``) and
on a missing file.
