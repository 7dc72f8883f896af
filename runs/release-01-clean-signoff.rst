release-01: make signoff from a clean clone, with the top's record
=================================================================

We cloned commit 39d3301 into an empty folder and ran
``make signoff RECORD=--record THREADS=8`` there with an empty HOME. Both
levels were built from their sources to GDS, signed off one after the other,
and the project's own checks ran on the result. The layout is that of runs
tile-05 and top-05, rebuilt. The same build at commit ae3a0e1, an hour
earlier with the eleven-run testbench, gave identical figures.

::

    SIGNOFF OPEN aln_tile (not signed off): 24 passed; open: mutants
    SIGNOFF OPEN aln_top (not signed off): 27 passed; open: levels

The tile is open on its control-logic mutants alone (11 of 20 caught, 70%
needed), with the same nine survivors as in tile-04. A separate run of the
mutants check alone with ``patience = 5`` in a scratch copy of the tile's
configuration changed nothing: every survivor's equivalence proof ends in
well under a second with the networks different in the first frame. That is
not a time-out, so more patience cannot replace them. The scratch
configuration was not kept. The top is open only
because the tile is. Its figures were written to ``runs/signoff.csv``, which
had only the tile's rows before. In the run at ae3a0e1 the top's record item
had failed on our own pending row for it, which was then removed.

The clone lay outside the project's usual folder, so it had no locked limits
to compare, and sign-off reported lock as not applicable. Those lines are cut
from the excerpt. The lock check passes in CI.

The two port-register skews measure different sets. Sign-off's figure
(29.4 ps at SS) counts every register on a path to a port or to a pin of a
tile or an SRAM, 5,411 of the top's 5,548 clock pins, against the mean over
all clock pins (476.6 ps at SS). Its worst register is
``g_lane[6].u_bc1.pixel_out[15]``, in the last broadcast stage that drives
tile 6. The clock report measures the plan's rule, *Dresden-ALN plan*,
section Clock tree and port budgets: the 326 registers on paths to the top's
own ports, against the mean of the 5,415 registers without the clock gates
and macros (474.7 ps at SS). Its worst is ``u_rasterizer.start`` at +9.3 ps.
Both are within 30 ps, and sign-off's own limit is 47.2 ps (5% of the
period).

.. list-table::
   :header-rows: 1

   * - figure
     - aln_tile
     - aln_top
   * - setup slack, SS / TT / FF (ps)
     - +43.0 / +176.0 / +222.1
     - +45.0 / +195.3 / +251.7
   * - hold slack, SS / TT / FF (ps)
     - +27.0 / +14.5 / +8.2
     - +28.1 / +15.7 / +9.2
   * - clock skew, port-register skew (ps)
     - 13.2, 8.4
     - 42.2, 29.4
   * - static IR drop
     - 0.38%
     - 1.46%
   * - DRC violations
     - 0
     - 0
   * - power (sign-off activity)
     - 6.46 mW
     - 107.8 mW, 99.6 of it in the tiles and SRAMs
   * - utilization
     - 61.2%
     - 45.3%

The own checks (``make own-checks``) on this run:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - flat timing, func
     - setup +42.4 ps (SS), hold +8.2 ps (FF)
     - PASS
   * - shares
     - 98.8% of registers gated, 9.1% SLVT (tile 9.1%, top 8.8%), 57.9% and
       53.6% utilization entering placement
     - PASS
   * - clock report
     - port registers within 9.3 ps of the mean (top, SS), tile 8.1 ps
     - PASS
   * - IR split
     - 0.38% + 1.46% = 1.84%
     - PASS
   * - scan shift
     - 20 top chains and 2 tile chains, 0 failed
     - PASS
   * - four-state reset
     - 6 runs, 0 unknown outputs
     - PASS
   * - power ratios (TT)
     - idle 4.7% (3.27 of 69.87 mW), partial load 54.2% (37.90 of 69.87 mW)
     - PASS

The power ratios and shares differ from checks-01, which read the top as it
stood before the grid was reworked (top-04). Short excerpts of both sign-off
summaries are in ``signoff-excerpts/release-01.txt``.
