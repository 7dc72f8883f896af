top-04: full sign-off of the routed top
=======================================

The routed top with the port buffers of top-03 was signed off with every
check (54 min 54 s on 8 jobs, 14.6 GB at most). The run ends SIGNOFF FAIL:
26 checks pass, three fail (structure, ir and record), levels is open and four
do not apply.

::

    FAIL  structure    5 of 6 items passed, 108 s
            fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": rect_data[60], rect_data[61], rect_data[62]
    FAIL  ir           0 of 2 items passed, 1617 s
            fail drop/VDD: 4.7704 % (at most 2), 33.4 mV at u_tile3 (478.932, 25.92)
            fail drop/VSS: 3.3193 % (at most 2), 23.2 mV at u_tile0 (46.548, 25.92)
    SIGNOFF FAIL aln_top (not signed off): 26 passed; failed: structure, ir, record; open: levels; not applicable: frozen, antenna, rebuilt, faults

What failed
-----------

- IR drop. The static drop is 4.770% (33.4 mV) on VDD and 3.319% (23.2 mV)
  on VSS, against the top's share of 2.0% in *Dresden-ALN plan*, section
  Power grid and IR drop. Both worst points lie in tiles of the south row, T3
  at the east end and T0 at the west end, 25.92 um up the die. Each tile is
  taken at the 6.455 mW of its own run, and the SRAMs at what their Liberty
  and the configuration state, so the figure is an estimate. The top's VDD
  drop alone is over the 3% per rail of the whole design. The cause has not
  been analysed yet.
- Structure. ``rect_data[62:60]`` are read by nothing. This is intended,
  since the bits are ignored (*Dresden-ALN interface*, section Rectangle
  stream), but the sign-off configuration does not list them as allowed
  unread inputs with that reason yet.
- Levels. The tile's own run (tile-04) is OPEN, so the top cannot pass over
  it.
- Record. ``runs/signoff.csv`` has no row for the top.

The res_ready fix of top-03 holds: the electrical check passes, with no port
meeting logic without a buffer.

Figures
-------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +39.5 ps
     - +26.2 ps
   * - func TT
     - +194.0 ps
     - +15.7 ps
   * - func FF
     - +250.4 ps
     - +8.3 ps
   * - shift SS
     - +656.8 ps
     - +26.2 ps
   * - shift TT
     - +751.4 ps
     - +15.7 ps
   * - shift FF
     - +804.5 ps
     - +8.3 ps

The worst setup path at SS is still a blur product (``u_blur.coef2[1]`` to
``u_blur.pair_product[41]``). The worst hold path at FF is a scan hop inside
the broadcast stage of lane 6. The tiles are timed by their Liberty views,
not flat, and paths that touch the SRAMs are estimates, since their views are
typical only. 31,102 endpoints are timed, and 11 exceptions, each with its
reason, cover 476 of them.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - clock pins on the tree
     - 5,548
     -
   * - core_clk mean arrival SS / TT / FF
     - 471.5 / 352.4 / 284.1 ps
     -
   * - ring_clk mean arrival SS / TT / FF
     - 170.2 / 126.9 / 102.2 ps
     -
   * - clock skew over the registers
     - 41.3 ps
     -
   * - port registers from the mean, SS
     - 26.5 ps
     - 47.15 ps
   * - clock slew at TT
     - 24.1 ps
     - 60 ps
   * - power at TT, workload
     - 107.7 mW
     -
   * - of which macros
     - 99.56 mW
     -
   * - energy of the workload run (23,265 ns)
     - 2,505.7 nJ
     -
   * - static IR drop VDD / VSS
     - 4.770% / 3.319%
     - 2%
   * - die
     - 525.312 x 226.8 um
     -
   * - placed cells / cell area / macro area
     - 35,974 / 5,043 um2 / 47,143 um2
     -
   * - utilization
     - 45.3%
     -
   * - wire / vias
     - 329,290 um / 298,911
     - nothing above M7
   * - router violations / opens / shorts
     - 0 / 0 of 39,107 nets / 0
     -
   * - DRC markers judged
     - 0 (258 rules on 244 of 1,219 windows)
     -
   * - LVS
     - 0 of 313 ports unlabelled, 0 of 39,109 nets open, 0 shorts
     -
   * - mutants, all / control
     - 28 of 30 (93.3%) / 15 of 20 (75%)
     - 85% / 70%
   * - line / branch coverage
     - 799 of 799 / 279 of 279
     - 90%
   * - clip period
     - 5,122 cycles
     - 5,160 cycles
   * - cells of the top's own / all levels
     - 19,300 / 140,556
     -

The final netlist is proved equal to the synthesized one (5,531 of 5,531
registers, 68 outputs, 1,435 macro inputs). Against the RTL, 5,117 registers
are proved and 414 of 18,096 compare points, the blur's products, rest on 64
random runs of 20,000 cycles without a difference. The 61 clock-domain
crossings are all listed: the ring's update toggle through a synchronizer, 56
qualified crossings from the ring's holding register, and 4 on the core
reset.

Not checked
-----------

- The SRAMs are black boxes without layout. DRC and LVS take them as their
  LEF pins, and the tiles are traced to their pins, not checked inside.
- DRC ran on 244 of the die's 1,219 windows. 64,660 markers lie in 16 rules
  that stock blocks break too, and are not judged.
- The kit has no LVS deck, so no device was extracted.
- Power is at TT only, from a simulation without cell delays, and the macros'
  power is only what their views state.
- Equivalence and crossings hold ``scan_en`` at 0. The scan outputs are not
  compared, and the shift mode was not searched for crossings.
- Antenna does not apply, since the kit has no antenna rules.
