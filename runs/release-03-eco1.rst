release-03: release 1.1, and release 1.0 rebuilt beside it
=========================================================

The release run of release 1.1. We cloned commit ``d453006`` into a fresh
folder beside the working checkout, linked its ``build/`` to an empty folder,
and ran every step with an empty HOME. Times are UTC on 2026-12-21.

1. ``make signoff THREADS=8`` (release 1.0), 11:08 to 12:37. It rebuilt both
   levels from their sources to GDS, ran ``signoff run`` on the tile and the
   top, and ran the own checks. Its log ends without a make error.
2. ``make eco THREADS=4``, 12:01 to 12:05, beside step 1's sign-off of the
   top, once the released databases stood. It patched the copy of the
   sources, synthesized it, and ran the ECO of the tile and then of the top.
3. ``make eco-signoff RECORD=--record THREADS=12``, 12:37 to 13:46. Its
   ``make eco`` found everything built; it ran ``signoff run`` with
   ``--record`` on ``aln_tile-eco1`` and ``aln_top-eco1`` and then
   ``make eco-own-checks``.
4. ``signoff run signoff/aln_tile_eco1.toml --release -j 3`` (12:47 to 13:18)
   and ``signoff run signoff/aln_top_eco1.toml --release -j 8`` (13:29 to
   14:27), each with its own ``--out``, each started once step 3 had
   written that level's figures.
5. The own checks in step 3 all passed but the IR split, which could not run:
   it refused ``aln_tile-eco1``'s report as not that of ``aln_tile``. Commit
   ``1601bf1`` lets it take a variant of a level, whose limits are the
   level's, and still refuses the top's report in the tile's place (seen).
   The clone was fast-forwarded to ``6bb01f1`` (that fix and the figures
   that step 3 recorded, which the clone held as changes until then), and
   ``make eco-own-checks THREADS=4`` ran again in full, 13:47 to 14:18.
6. ``make handoff RELEASE=1.1`` at ``6bb01f1``, 13:47 to 13:48; its manifests
   name that commit, without "-dirty". ``make handoff-check RELEASE=1.1``
   stopped at once: the argument parser took the run suffix ``-eco1`` for an
   option. Commit ``1f03765`` passes it as ``--run-suffix=-eco1``. The check
   then ran, 13:57 to 14:08, and failed on one of its figures: the top's
   worst setup slack in func mode at TT read +195.01 ps from the hand-off
   views against sign-off's +193.98 ps, outside its 0.7 ps for a port path
   (section Hand-off below). Commit ``8e66e54`` widens that tolerance by the
   measured distance between sign-off's reference registers and ours. The
   clone was fast-forwarded and the check ran again, 14:33 to 14:42.

No commit after ``d453006`` changes a source, constraint, script or setting
that a build stage reads; the later ones change a check's argument handling,
the recorded figures and documents.

Verdicts
--------

Release 1.0, rebuilt (step 1), every recorded figure compared and equal::

    SIGNOFF PASS aln_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aln_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1, with ``--record`` (step 3)::

    SIGNOFF PASS aln_tile-eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aln_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Release 1.1, with ``--release`` (step 4)::

    SIGNOFF PASS aln_tile-eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aln_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

In all four ECO runs ``frozen`` passed with no change to placement, clock
tree, pins, pin order or outline, and ``goals`` passed: 10 cells added in the
tile (at most 171) and 103 at the top (at most 459), none removed or moved.
The printed summaries of the six runs are in
``signoff-excerpts/release-03.txt``.

The ECO
-------

The ECO scripts printed the same changes as in run eco-03::

    eco_reset_gating: 133 gates lose the reset term, 8 pins tied, 2 cells copied, 1 pins moved to copies, 10 cells added, 0 moved; 15 nets unrouted and 15 rerouted in all; 0 router violations
    eco_reset_gating: 88 gates lose the reset term, 85 pins tied, 13 cells copied, 15 pins moved to copies, 103 cells added, 0 moved; 173 nets unrouted and 168 rerouted in all; 0 router violations

Sign-off counts 15 nets rerouted in the tile and 176 at the top, where the
flow counts the nets that it unrouted. The ECO stage after each found
nothing to fix.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - aln_tile 1.0
     - aln_tile-eco1
     - aln_top 1.0
     - aln_top-eco1
   * - setup slack, SS / TT / FF (ps)
     - +43.0 / +176.0 / +222.1
     - +43.0 / +186.0 / +222.3
     - +45.0 / +195.3 / +251.7
     - +45.0 / +194.0 / +251.8
   * - hold slack, SS / TT / FF (ps)
     - +27.0 / +14.5 / +8.2
     - +27.0 / +14.5 / +8.2
     - +28.1 / +15.7 / +9.2
     - +28.1 / +15.7 / +9.2
   * - clock latency, skew, port skew (ps)
     - 212.5, 13.2, 8.4
     - 212.5, 13.2, 8.4
     - 476.6, 42.2, 29.4
     - 476.7, 42.1, 29.3
   * - static drop, worst rail
     - 3.16 mV
     - 3.16 mV
     - 12.21 mV (estimate)
     - 12.21 mV (estimate)
   * - power, sign-off's workload at TT
     - 7.727 mW
     - 7.727 mW
     - 117.93 mW (estimate)
     - 117.89 mW (estimate)
   * - cells placed, final
     - 16,581
     - 16,591
     - 36,138
     - 36,241
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 28 of 30 / 15 of 20
     - 29 of 30 / 18 of 20
   * - lines and branches covered
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
   * - DRC
     - clean on 36 of 50 windows
     - clean on 36 of 50 windows
     - clean on 244 of 1,219 windows
     - clean on 244 of 1,219 windows

The release 1.0 columns are step 1's and equal those of release-02. The
drop summed over both levels is 15.37 mV, 2.44% of 0.63 V, in both releases.
The tile's TT setup slack rose by 10 ps: sign-off's TT setup report of
release 1.0 ends its worst path, from ``core_rst_n``, at the tile gate's
enable, which no longer reads the reset; in release 1.1 the worst runs from
``scan_en`` to a shift gate. We did not read the path behind the top's TT
figure, 1.3 ps lower.

The top's surviving mutants on the patched design are mutant 9 (all), which
holds ``rast_clear`` at 1 in ``cov_access``, and the control mutants 93,
which inverts the ring's reset in the logic of ``u_ring.first_clock``, and
95, which holds a reset at 1 in the read-pending logic of the SRAM wrapper
(``rst_n & rd_en``), as in eco-03.

Own checks on the ECO'd layouts
-------------------------------

From step 5's run (``make eco-own-checks``), and equal in step 3 for every
check that ran there:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - flat timing, func
     - setup +42.4 ps (SS), hold +8.2 ps (FF)
     - PASS
   * - shares
     - 98.8% of registers gated, 9.1% SLVT, 57.9% and 53.6% utilization
       entering placement
     - PASS
   * - clock report
     - port registers within 8.1 ps (tile) and 9.3 ps (top) of the mean
     - PASS
   * - IR split
     - tile 3.16 mV + top 12.21 mV = 15.37 mV, 2.44% of 0.63 V
     - PASS
   * - scan shift
     - the tile's 2 chains, and the top's 20 (its own 4 and the tiles' 16),
       all shifting
     - PASS
   * - four-state reset, RTL and final netlists
     - 0 unknown outputs but ``scan_out``, which is unknown after a reset
       on 2,793, 22,856 and 23,264 edges of the three runs' netlists and
       is counted, not judged
     - PASS
   * - power ratios, TT, standard cells
     - idle 4.7% (4.9% random start), partial load 54.2% (54.3%), held
       reset 5.4% (5.4%) of full load
     - PASS
   * - SRAMs in the held reset
     - no access in the 2,000-cycle window; 26.83 mW from their Liberty
       alone, which does not follow accesses (26.92 mW at full load)
     - recorded
   * - a tile in the held reset
     - 0.103 mW, 1.4% of its own full load (random start)
     - recorded

Release 1.0 held in reset drew 121.1% of full load from the random start and
95.2% in four states (eco-02, and again in step 1's own checks).

Hand-off
--------

``make handoff RELEASE=1.1`` wrote the views of both ECO'd levels into
``build/handoff-1.1/``, from the ECO's databases and the sign-off runs of
step 3; both manifests name commit ``6bb01f1`` without "-dirty".
``make handoff-check RELEASE=1.1`` at ``8e66e54`` read every view back with
another tool and passed (``handoff_check: PASS, 109 figures``):

- LEF against GDS: every pin shape in both (tile 85 on M5; top 64, 180 and
  67 on M3 to M5), the top's notch free.
- Netlists: 16,591 tile cells and 36,258 top cells, as in the databases.
- Liberty against each level's own port timing: largest difference 0.31 ps
  in the tile and 1.09 ps at the top, under 2 ps.
- Netlist, parasitics and constraints against sign-off's worst slack in each
  mode and corner: every hold figure equal; the largest setup difference is
  the top's at TT in func mode, +195.01 against +193.98 ps.

That last figure failed the first run of the check, whose tolerance for a
port path was 0.5 ps plus twice our reference register's distance from the
mean clock arrival (0.1 ps), on the premise that sign-off's own reference
lies as near. Sign-off picks its register with one corner loaded; at TT it
took ``u_score.rd_data[1]``, behind the capture gate, whose early and late
arrivals lie 0.06 ps from ours on average but 1.0 ps apart in the late one
(379.8 against 378.8 ps), and a setup budget counts from the late arrival.
The path, from ``rect_valid`` to ``u_rasterizer.rect_ready``, is the same
in both reports to the picosecond except for that reference. The check now
reads sign-off's reference pins from its effective constraints, measures
both pins' early and late arrival, and allows twice the larger distance:
for the top's port paths 2.8 ps at TT, 1.8 ps at SS and 1.4 ps at FF. It was seen to fail
on a run folder without the effective constraints and on one naming a pin
that does not exist.
