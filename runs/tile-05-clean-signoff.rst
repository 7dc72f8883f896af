tile-05: make signoff from a clean checkout
===========================================

We cloned the repository at commit ``9acd4bb`` into an empty folder and ran
``make signoff RECORD=--record`` on 8 threads. The tile was rebuilt from its
RTL through synthesis, floorplan, placement, tree, routing, GDS, abstract and
views, and signed off in full. The top was then rebuilt to GDS, and its
sign-off was stopped after its first checks, because the top's grid was being
reworked at the time (top-05) and a run on the old grid would have recorded
figures of a layout that no longer stands.

::

    PASS  slack        30 of 30 items passed, 150 s
    PASS  ir           2 of 2 items passed, 954 s
    PASS  drc          3 of 3 items passed, 990 s
    OPEN  mutants      1 of 2 items passed, 1167 s
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL aln_tile (not signed off): 25 passed; failed: record; open: mutants

The rebuilt tile gave the same figures as the tile of tile-04: setup +43.0 ps
at SS, hold +8.2 ps at FF, 6.455 mW on the workload at TT, 2,611.13 um2 of
cells and 52,730 um of wire. The layout flow is therefore reproducible from
the repository alone.

The record check failed only on our own pending row, which asked for the
figures that this very run wrote: "nothing fails under the pending row
aln_tile:record: remove the row". The run's 16 figures are committed in
``runs/signoff.csv`` and the row is gone. The tile is open on its
control-logic mutants alone (11 of 20 caught), as in tile-04.

Not run here: the top's full sign-off and the own checks, which were run on
the same commit's flow by hand (top-05, checks-01).
