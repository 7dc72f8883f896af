top-03: clock tree, routing and GDS of the top
==============================================

The top was rerun from its floorplan on the routed tile's abstract and views
and taken through the new stages: the clock tree with its repair, global
routing with a repair on global-route parasitics, detailed routing with fill,
and the final stage with extraction and reports at SS, TT and FF, then the GDS
and the routed picture. From the floorplan to the picture the flow took
6 min 14 s on 8 threads.

Clock tree
----------

The tree follows *Dresden-ALN plan*, section Clock tree and port budgets:

- The SRAMs' clock pins are taken off before the tree is built and fed
  afterwards by a BUFx8 of their own beside each pin, from the net that feeds
  the nearest leaf buffer of ungated registers. On the first try the pins hung
  on a leaf directly. The pin's 25 fF slowed that leaf, the image SRAMs were
  clocked 150 to 190 ps after the registers, and hold into them was -184 ps
  at SS.
- The tiles' clock pins are balanced by the insertion delay of the tile's
  views, about 200 ps at SS and 116 ps at FF. The pins see the clock at 226 to
  235 ps (SS) against a register mean of 440 ps.
- ``ring_clk`` (116 registers) has a tree of its own. 17 clock gates whose
  registers the builder had hung straight on the gate got a leaf buffer.

.. list-table::
   :header-rows: 1

   * - figure (18:00)
     - placed
     - clock tree
     - global route
     - final, extracted
   * - setup WNS at SS
     - +19.9 ps
     - -54.6 ps
     - +23.3 ps
     - +27.1 ps
   * - setup TNS at SS
     - 0
     - -653 ps
     - 0
     - 0
   * - hold at SS / FF
     - -4.6 ps (ideal)
     - +7.3 ps
     - +10.1 ps
     - +24.2 / +3.6 ps
   * - setup at FF / TT
     -
     -
     -
     - +231.8 / +165.4 ps
   * - cells
     - 38,197
     - 42,749
     - 47,753
     - 47,753
   * - utilization of the core box
     - 44.7%
     - 45.1%
     - 45.4%
     - 45.4%
   * - global-route overflow
     - 0
     -
     - 0
     -
   * - router violations
     -
     -
     -
     - 0 after 5 iterations

::

    u_blur.centre_product[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1339.55 1312.44   27.11 (MET)     worst setup, SS
    tile_rst_n[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  271.34  274.95    3.61 (MET)               worst hold, FF

The hold repair added 5,848 buffers: 2,783 in front of scan inputs (QN to SI
within a chain), 1,416 on data inputs, 1,045 on the SRAMs' inputs and 93 at
ports. Before routing, ``scan_en`` reached T2, T3, T6 and T7 13 to 17 ps late
and the blur's products missed by up to 27 ps. Both met once the repair ran on
the global routes, whose long wires run on M6 and M7.

At the final stage the ``core_clk`` registers sat at 417.7 to 465.0 ps (SS,
mean 440.4 ps), with the port registers within 24.6 ps of the mean and
36.8 ps of largest clock slew. ``ring_clk`` had a mean of 187.1 ps and a spread
of 9 ps. The image SRAMs, however, were clocked 44 to 47 ps after the register
mean at SS (20 to 23 ps at FF), because their nearest ungated leaf lay 38 to
88 um away. The coverage, template and score SRAMs were within 10 ps.

Image SRAMs a level up
----------------------

The image SRAMs now take their clock one level further up the tree, through
two BUFx8 (one beside the leaf's driver, one at the pin). With placement
estimates at the tree stage they moved from 41 to 45 ps after the register
mean into the registers' own spread (SS). The hold buffers fell from 5,848 to
4,219, of which 764 on the SRAMs' inputs (1,045 before) and 1,679 on scan
inputs (2,783 before), with a different tree. The top was resynthesized in
the same run, since its synthesis inputs had changed (19,323 cells, 1 ps to
spare by the estimate).

GDS
---

The GDS takes every standard cell from the kit's GDS and the tiles from the
tile's own GDS. The SRAMs stay empty cells, as the kit has no layout of them,
and the tile's cells come in renamed (``NAME$1``) beside the library's. The
first GDS held 1,627,250 instances (153 MB). A GDS stayed old once after a new
final database, because its rule named only the DEF, which is written as a
side product without a recipe of its own. The GDS and picture rules now name
the database as well.

Partial sign-off and the res_ready port buffer
----------------------------------------------

The layout with the image SRAMs a level up went through a partial sign-off
(slack, electrical, clocks, placement, routing, grid and macros; 27 min 38 s,
7.3 GB). Six checks passed, and electrical failed:

::

    PASS  slack        42 of 42 items passed, 794 s
    PASS  clocks       16 of 16 items passed, 1168 s
    PASS  routing      6 of 6 items passed, 1651 s
    FAIL  electrical   12 of 13 items passed, 793 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready

The placement repairs had put buffers on most ports, but ``res_ready`` reached
its logic straight from the pin. The placement stage now runs
``buffer_ports`` after the scan stitch, so that every switching port has a
buffer beside its pin, as the tile does. The rerun placed 169 input and 88
output buffers (BUFx3) and took 2 min 41 s from placement to the GDS. The
repair then put 2,905 hold buffers after the tree and 1,554 on global routes.

::

    6_final: setup slack 31.4 ps, tns 0 ps, hold slack 5.5 ps, 45780 cells, 52471 um2 of cells, utilization 45.3%, SLVT 7.1%
    6_final: slow corner, setup slack 31.4 ps, hold slack 26.2 ps
    6_final: typical corner, setup slack 184.4 ps, hold slack 15.1 ps
    6_final: fast corner, setup slack 242.1 ps, hold slack 5.5 ps
    6_final: slow core_clk, 5415 registers, mean arrival 467.5 ps, from 455.5 to 492.1 ps, port registers within 24.6 ps of the mean, clock slew up to 33.4 ps

.. list-table::
   :header-rows: 1

   * - figure
     - partial sign-off input, flow
     - partial sign-off
     - with port buffers, flow
   * - setup WNS at SS
     - +30.8 ps
     - +37.0 ps
     - +31.4 ps
   * - setup TNS at SS
     - 0
     - 0
     - 0
   * - hold at SS / TT / FF
     - +24.3 / not recorded / +6.6 ps
     - +24.4 / +12.8 / +6.8 ps
     - +26.2 / +15.1 / +5.5 ps
   * - setup at TT / FF
     - +172.9 / +234.6 ps
     - +184.7 / +243.1 ps
     - +184.4 / +242.1 ps
   * - cells without fill
     - 45,100
     - 35,294 (sign-off's count of placed cells)
     - 45,780
   * - mean clock arrival SS
     - not recorded
     - 448.5 ps
     - 467.5 ps
   * - port registers from the mean, SS
     - not recorded
     - 32.9 ps (limit 47.15)
     - 24.6 ps
   * - global-route overflow
     - not recorded
     -
     - 0
   * - router violations
     - 0
     - 0
     - 0
   * - ports meeting logic unbuffered
     - not recorded
     - 1 (``res_ready``)
     - none (top-04)

The partial run also gave a clock skew of 53.4 ps over the top's registers, a
clock slew of 24.3 ps at TT (limit 60 ps), mean arrivals of 332.6 ps (TT) and
265.4 ps (FF), and 193.5 ps for ``ring_clk`` at SS. Routing had 0 opens of
38,427 signal nets and nothing above M7, with 324,432 um of wire and 293,299
vias. The macros check found no difference between each macro's LEF, Liberty
view and model, no overlap and no supply fault.

The full run on the rerun's layout (top-04) then passed the electrical check,
with no port meeting logic unbuffered.

Not run here: the partial sign-off left out lock, the function checks, size,
equivalence, structure, crossings, power, IR drop, DRC, LVS, parasitics, sdc,
constrained and exceptions. Sign-off times the tiles by their Liberty views,
not flat, and paths that touch the SRAMs are estimates, since their views are
typical only. The worst setup path of the partial run is still a blur product
(``u_blur.coef1[0]`` to ``u_blur.pair_product[208]``).
