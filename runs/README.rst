Runs
====

One row for each run that decided something, failed ones included. Timing is
at SS (0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty. Before the
clock tree the clocks are ideal, and hold figures are given only where the
run reported them. Each run has a short record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - tile-01
     - aln_tile
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 2,229 um2 of cells
   * - tile-02
     - aln_tile
     - global placement
     - +40.6
     - 0
     - -8.8
     - 0.099
     - not routed
     - 93.528 x 47.520 um die
   * - top-01
     - aln_top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 19,362 cells of its own
   * - top-02
     - aln_top
     - global placement
     - -2.7
     - -5
     - 
     - 0
     - not routed
     - 525.312 x 226.8 um die, L core 94,969 um2
   * - bench-01
     - both
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 5,122 cycles a clip

Pictures: ``aln_tile_placed.png`` and ``aln_top_placed.png``, made by the flow
from the placed databases.
