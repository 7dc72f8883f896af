drc-01: DRC on more windows of the ECO'd layouts
================================================

Sign-off's DRC cuts each die into windows of about 10 um and checks a sample
of them: 36 of the tile's 50 and 244 of the top's 1,219. A run with
``--seed N`` draws another sample. The specification asks for seeds on both
ECO'd layouts until the windows checked cover at least 90% of each die.

Sign-off's report gives the number of windows but not their places. Each
window leaves its clipped GDS in the run's ``drc`` folder, so
``signoff/drc_windows.py`` (``make drc-windows``) knows a window by the extent
and shape count of each of its layers and counts the distinct ones over the
runs. Windows with nothing of their own, such as those over the notch, can
share a signature, so the count can be low but never high. It fails, with exit
2, when a run's DRC report or window files are missing, as seen on a folder
without a DRC report.

The runs: the full sign-off runs of ``make eco-signoff`` in run release-03
(default sample) and, on the same build at commit ``d453006``, ::

    signoff run signoff/aln_tile_eco1.toml --only drc --seed N -j 3 --out build/drc-seeds/aln_tile-eco1-seedN
    signoff run signoff/aln_top_eco1.toml  --only drc --seed N -j 4 --out build/drc-seeds/aln_top-eco1-seedN

Results
-------

``make drc-windows`` on the three runs of each level (the ``--release``
runs of step 4 of release-03 checked the same windows as the default run,
and add none)::

    drc_windows: build/signoff/aln_tile-eco1: drc pass, 36 windows (36 distinct), 36 not in an earlier run, 0 violations, 9006 stock markers
    drc_windows: build/drc-seeds/aln_tile-eco1-seed1: drc pass, 36 windows (36 distinct), 9 not in an earlier run, 0 violations, 8853 stock markers
    drc_windows: build/drc-seeds/aln_tile-eco1-seed2: drc pass, 36 windows (36 distinct), 3 not in an earlier run, 0 violations, 8647 stock markers
    drc_windows: 48 distinct windows of the die's 50 checked, 96.0%
    drc_windows: build/signoff/aln_top-eco1: drc pass, 244 windows (235 distinct), 235 not in an earlier run, 0 violations, 120536 stock markers
    drc_windows: build/drc-seeds/aln_top-eco1-seed1: drc pass, 244 windows (234 distinct), 101 not in an earlier run, 0 violations, 118576 stock markers
    drc_windows: build/drc-seeds/aln_top-eco1-seed2: drc pass, 244 windows (241 distinct), 89 not in an earlier run, 0 violations, 124876 stock markers
    drc_windows: 425 distinct windows of the die's 1219 checked, 34.9%

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - time of the DRC
     - windows checked together
   * - aln_tile-eco1
     - default (release-03), seeds 1 and 2
     - 605 s at 12 threads; 1,041 s at 3 threads for seed 1
     - 48 of 50, 96%
   * - aln_top-eco1
     - default (release-03), seeds 1 and 2
     - 2,508 s at 12 threads; 4,218 and 4,391 s at 4 threads for seeds 1
       and 2
     - 425 of 1,219, 34.9%

Every run's DRC passed, with no marker in a rule that sign-off judges. The
markers in rules that stock blocks break too are not judged, as in every
sign-off run (about 9,000 in the tile and 120,000 at the top).

The tile is covered: 48 of its 50 windows were checked (96%).

The top is not: 425 of its 1,219 windows (34.9%), against 90%. A top DRC run
took 42 minutes at 12 threads inside the full sign-off and 70 to 73 minutes
at 4 threads alone, about five hours of CPU each. The seeds do not draw
independently of the windows already checked: each seed added about a tenth
of the windows still unchecked (101 of 984, then 89 of 883), where an
independent draw of 244 would add a fifth. At that rate 90% would take about
18 more runs, some 90 hours of CPU, which did not fit this release. The miss
stands in ``signoff/pending`` with this figure and cause. No marker was
found in any window that was checked.
