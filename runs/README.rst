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
   * - tile-03
     - aln_tile
     - routed and filled
     - +36.1
     - 0
     - +8.8 (FF)
     - 0
     - 0 router violations
     - 2,629 um2 of cells, 61.2%
   * - tile-04
     - aln_tile
     - full sign-off, OPEN
     - +43.0
     - 0
     - +8.2 (FF)
     - not recorded
     - 0 (8,966 stock markers)
     - 4,444 um2 die, 61.2%
   * - top-03
     - aln_top
     - routed, GDS, partial sign-off
     - +31.4
     - 0
     - +5.5 (FF)
     - 0
     - 0 router violations
     - 52,471 um2 of cells, 45.3%
   * - top-04
     - aln_top
     - full sign-off, FAIL (ir, structure)
     - +39.5
     - 0
     - +8.3 (FF)
     - not recorded
     - 0 (64,660 stock markers)
     - 119,141 um2 die, 45.3%
   * - checks-01
     - both
     - own checks on the final layouts
     - +27.1 (flat)
     - 0
     - +3.6 (flat, FF)
     - 
     - 
     - tile 61.2%, top 55.4%
   * - ci-01
     - both
     - CI through global placement
     - -2.2 (top)
     - -2
     -
     -
     - not routed
     - gates seen to fail twice
   * - tile-05
     - aln_tile
     - make signoff from a clean clone, OPEN but for the record row
     - +43.0
     - 0
     - +8.2 (FF)
     - not recorded
     - 0
     - same figures as tile-04
   * - top-05
     - aln_top
     - grid reworked, full sign-off, open on levels and record
     - +37.5 (flow)
     - 0
     - +8.8 (FF, flow)
     - 0
     - 0 router violations
     - IR 1.46%
   * - bench-02
     - both
     - RTL simulation, twelve runs
     - 
     - 
     - 
     - 
     - 
     - results 4,866 to 5,250 cycles apart
   * - release-01
     - both
     - make signoff from a clean clone with the record; tile OPEN (mutants), top OPEN (levels)
     - +43.0 / +45.0
     - 0
     - +8.2 / +9.2 (FF)
     - 0
     - 0
     - flat +42.4 ps, IR 1.84% in all
   * - outline-01
     - both
     - floorplan to final (tile), placement (top), fixed outline
     - +36.1 (tile, flow)
     - 0
     - +8.8 (FF, flow)
     - 0
     - 0 router violations
     - dies unchanged, 93.528 x 47.520 and 525.312 x 226.8 um
   * - eco-01
     - both
     - ECO stage in the default build, nothing to fix
     - +36.1 / +37.5
     - 0
     - +8.8 / +8.8 (FF)
     - 
     - no reroute
     - final layouts unchanged
   * - eco-01 trial
     - aln_tile
     - ECO stage at a 12 ps hold target, scratch folder
     - +36.0
     - 0
     - +12.0 (FF)
     - 
     - 0 router violations
     - 106 hold buffers, 2,637 um2 of cells
   * - eco-01 top trial
     - aln_top
     - ECO stage at a 10 ps hold target, scratch folder
     - +37.5
     - 0
     - +10.1 (FF)
     - 
     - 0 router violations
     - 7 hold buffers
   * - handoff-01
     - both
     - hand-off views of the release-01 build, each read back by another tool
     - +43.0 / +45.0 (read back)
     - 0
     - +8.2 / +9.2 (FF, read back)
     - 
     - 
     - 97 figures agree; the top's two resets not compared
   * - bench-03
     - both
     - RTL simulation with checkers bound into the design, scratch branch; refused by sign-off's design check, not kept
     - 
     - 
     - 
     - 
     - 
     - tile mutants 30 of 30 and 20 of 20 there
   * - bench-04
     - aln_tile
     - tile's own testbench against a cycle-exact tile model, seven runs, RTL and gate level
     - 
     - 
     - 
     - 
     - 
     - mutants 30 of 30, control 20 of 20; power 7.727 mW
   * - release-02
     - both
     - make signoff from a clean clone of 975c0df with the record, then --release; SIGNOFF PASS at both levels
     - +43.0 / +45.0
     - 0
     - +8.2 / +9.2 (FF)
     - 0
     - 0
     - flat +42.4 ps, IR 15.4 mV (2.44% of 0.63 V) in all
   * - eco-02
     - aln_top
     - held core reset on release 1.0's final netlists, power check only; recorded, not judged
     - 
     - 
     - 
     - 
     - 
     - 121.1% of full load from the random start (84.63 mW), 95.2% in four states; coverage SRAMs written in every cycle
   * - eco-03
     - both
     - reset-gating ECO on the released routed databases, working build; sign-off of the ECO configurations
     - +36.1 / +37.4 (flow)
     - 0
     - +8.8 / +8.8 (FF, flow)
     - 0
     - 0 router violations
     - tile 10 cells added, 8 pins tied, 15 nets rerouted; top 103 added, 85 tied, 173 rerouted; none moved
   * - release-03
     - both
     - clean clone of d453006: make signoff (release 1.0, every recorded figure equal), make eco, sign-off of both ECO configurations with the record and with --release; SIGNOFF PASS in all six runs; hand-off of release 1.1 read back
     - +43.0 / +45.0
     - 0
     - +8.2 / +9.2 (FF)
     - 0
     - 0
     - held reset 5.4% of full load (release 1.0 121.1%); IR 15.37 mV in all; cells added 10 / 103
   * - drc-01
     - both
     - sign-off's DRC with seeds 1 and 2 on the ECO'd layouts, beside the default sample
     - 
     - 
     - 
     - 
     - 0 in every window checked
     - tile 48 of 50 windows (96%); top 425 of 1,219 (34.9%), under the 90% asked
   * - bench-05
     - aln_top
     - gate check on the RTL of both releases; survivors of sign-off's top draws (default, seeds 1 to 3) replayed in it
     - 
     - 
     - 
     - 
     - 
     - 34 of 50 survivors caught; sign-off's figures unchanged
   * - drc-02
     - both
     - sign-off's DRC with seeds 3 to 6 on the ECO'd top; windows placed on the die and weighed by signal wire
     - 
     - 
     - 
     - 
     - 0 in every window checked
     - signal wire checked: tile 98.0%, top 93.4% (607 of 1,219 windows)
   * - bench-06
     - aln_top
     - config_change with the image stream held and a clip in buffer B on a disabled tile; peaks with a one-grey window; benches share a common part; seeds 1 to 3 drawn again
     - 
     - 
     - 
     - 
     - 
     - 6 more survivors caught by the testbench itself; 10 of 50 left, each argued
   * - release-04
     - both
     - clean clone of dab92ee: make signoff (release 1.0), make eco-signoff with the record, sign-off of both ECO configurations with --release; layouts compared with release-03's
     - +43.0 / +45.0
     - 0
     - +8.2 / +9.2 (FF)
     - 0
     - 0
     - every report figure equal to release-03's but the bench's time; DEF and netlists byte-equal, GDS equal but for dates
   * - grade-01
     - both
     - 1.2 GHz grade, trial at 833 ps: tile mapped at 833, 900 and 943 ps, top at 833 ps, released flow to routing; tile with SLVT barred
     - +33.8 / +2.4 (flow, routed)
     - 0
     - +9.0 / +6.0 (flow, FF)
     - 0
     - 0
     - tile 57.9% entering placement when mapped at 943 ps (60.2% at 833 ps); flat list at 943 ps: 4,366 endpoints in 16 classes within 110 ps
   * - grade-02
     - both
     - grade built with the pin plan and signed off with --record
     - +37.8 / +10.4
     - 0
     - +8.9 / +7.7 (FF)
     - 0
     - 0
     - SIGNOFF PASS at both levels; the top's drop of 14.62 mV is over its 2.3% of 0.63 V (own check)
   * - grade-03
     - aln_top
     - M6 straps over the tiles and a second setup repair after the tree; sign-off stopped in DRC; flat timing
     - +5.8 (sign-off) / -9.4 flat
     - -9.4 flat
     - +4.8 (FF, flow +4.4)
     - 0
     - 0
     - drop 11.54 mV; flat miss at scan_out[14]
   * - grade-04
     - both
     - tile scan outputs at 660 ps outside; then a ring scan-enable buffer; not taken
     - -13.0 / -46.0 (flow)
     - -275 / -2,214 (flow)
     - +9.4 (flow)
     - 0
     - 0
     - the tile's longer clock tree raised the top's mean arrival by about 45 ps
   * - grade-05
     - both
     - grade-03's sources built again and signed off with --record; own checks
     - +37.8 / +5.8
     - 0 (flat -9.4)
     - +8.9 / +4.8 (FF)
     - 0
     - 0
     - SIGNOFF PASS at both levels; every own check but flat timing passes
   * - grade-06
     - both
     - the tile's scan outputs' four cells to SLVT in its ECO stage; top from clock tree synthesis; --record
     - +37.8 / +6.6
     - 0
     - +8.9 / +6.8 (FF)
     - 0
     - 0
     - SIGNOFF PASS at both levels; flat timing met (+2.9 ps), every own check passes
   * - grade-07
     - both
     - commit e9e68f5 from a clean clone, --record; own checks; hand-off views and read-back
     - +37.8 / +0.9
     - 0
     - +8.9 / +6.4 (FF)
     - 0
     - 0
     - SIGNOFF PASS at both levels; flat +3.1 ps; every own check and the hand-off read-back pass; DRC seeds not run
   * - release-05
     - both
     - clean clone of 78a8161: release 1.0 and 1.1 sign-off with the record, the grade's sign-off with --record and --release, own checks on all three, hand-off views, DRC seeds of the grade, layout digests
     - +37.8 / +0.9
     - 0
     - +8.9 / +6.4 (FF)
     - 0
     - 0
     - SIGNOFF PASS for all eight runs; grade figures equal to grade-07's; DRC windows of the grade 94.1% / 95.3% of signal wire, clean; releases 1.0 and 1.1 with release-04's digests
   * - bench-07
     - aln_top
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - a ring load whose toggle reaches the core on the last reset edge, and a clip started on the core edge after a load: both fail before the mend or with ``after_reset`` stuck at 1, and pass after it; mutants 28 of 30 (control 15 of 20)
   * - grade-08
     - aln_top
     - layout with the mended configuration, sign-off's slack check
     - -3.0 to +9.7 (grade), +40.4 (1.1)
     - -20 to 0
     - +7.2 (FF, grade), +8.4 (FF, 1.1)
     - 0
     - 0
     - the grade's ECO stage moves 459 cells on short input paths to faster flavours; every top places its pins from release 1.1's plan
   * - release-06
     - both
     - clean clone of c11769b: sign-off of all three builds with the record, the grade's with --release too, own checks on all three, the grade's hand-off views, DRC seeds of release 1.1's and the grade's tops, layout digests
     - +43.0 / +40.4 (943 ps), +37.8 / +9.7 (833 ps)
     - 0
     - +8.2 / +8.4, +8.9 / +7.2 (FF)
     - 0
     - 0
     - SIGNOFF PASS for all six levels; a first attempt at a67f07a failed the grade's LEF comparison (pins moved); DRC windows 92.2% / 91.9% of the tops' signal wire, clean

Pictures: ``aln_tile_placed.png`` and ``aln_top_placed.png``, made by the flow
from the placed databases.
``aln_tile_routed.png`` and ``aln_top_routed.png`` are made from the final
databases, ``aln_tile_eco1_routed.png`` and ``aln_top_eco1_routed.png`` from
those of the ECO (release-03), and the ``*_1200_*`` pictures from the grade's
(grade-07). The tops' pictures, of every build, are those of release-06's
layouts. Short excerpts of the sign-off runs' printed summaries are kept in
``signoff-excerpts/``.
