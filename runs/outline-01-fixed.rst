outline-01: the frozen outline as fixed figures
===============================================

Until this run both floorplans sized the die from the synthesized netlist's
cell area in every build. A later synthesis change would then have moved an
outline that is frozen (*Dresden-ALN plan*, section RTL freeze and outline).
The floorplans now take the frozen figures from the flow's settings: the
tile's die of 93.528 x 47.520 um, and the top's bounding box of
525.312 x 226.8 um with the hub row (127.44 um), the hub column (125.28 um)
and the notch's corner at x = 325.296 um and y = 118.8 um. The top's floorplan
stops if the tile's abstract no longer fits these figures. Both print the
utilization that the outline gives and stop if it exceeds the placement
density.

We rebuilt both levels from synthesis with ``make aln_tile-final
aln_tile-abstract aln_tile-views aln_top-final THREADS=4`` at the commit that
made the change. The floorplans printed::

  floorplan: die 93.528 x 47.520 um, core 92.448 x 46.440 um, 2469.6 um2 of cells, utilization 58.0% (target 58%)
  floorplan: die 525.312 x 226.800 um, notch 197.856 x 105.840 um, L 94969 um2, cells 3513 um2, taps about 549 um2, macros 47143 um2, utilization 53.9% (target 54%)

The floorplan DEFs of both levels, the tile's routed and final DEFs and the
top's placed stage are identical to those of release-01 (compared with the
date lines left out), and the stage summaries agree to the digit. The top's
tap estimate reads 549 um2 against 548 before, because it is now taken on the
snapped core rather than on the unsnapped growth. It is printed only.

The floorplan checks (``make check-floorplan``) now hold the die, and at the
top the notch's corner, to the frozen figures, whatever the settings say. Both
pass on this build. On copies of the placed DEFs with the die moved, they
fail as they should (exit 1 through make):

.. list-table::
   :header-rows: 1

   * - input
     - finding
   * - tile, die 1.08 um wider
     - ``FAIL the die is 94.608 x 47.520 um, not the frozen 93.528 x 47.520 um``
   * - top, die and notch 1.08 um further east
     - ``FAIL the die's east edge lies at 526.392 um, not at the frozen 525.312 um``

Not tried: a netlist too large for the frozen core, which would stop the
floorplan with its own message.
