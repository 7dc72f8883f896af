eco-03: the reset-gating ECO on the released layouts
====================================================

Release 1.1 lets every clock gate but five open on its enable alone
(*Dresden-ALN plan*, section Clock gating and power, Gates in reset), and the
coverage pair takes no access while the rasterizer clears in reset. The RTL
change is ``eco/rtl.patch``: the gate wrapper's reset term becomes a parameter
that only the configuration's pending gate, the image writer's position gate,
the rasterizer's clear gate and the ring's two gates set, and the top gates
both coverage SRAMs' read and write enables with
``cov_access = core_rst_sync | ~rast_clear``. ``make eco`` applies the patches
to a copy of the sources, synthesizes the copy once per level as the
reference for equivalence, and changes the released routed databases.

Method
------

``flow/aln_tile/eco_reset_gating.tcl`` and ``flow/aln_top/eco_reset_gating.tcl``
read the released ``6_final.odb`` with its extraction and share
``flow/common/eco/reset_gating.tcl`` and ``reset_change.tcl``:

- The gates are the wrapper's ICGs (``*.u_icg``), all but the five named ones
  at the top. The script stops unless it finds 133 and 88 of them.
- The reset nets are every net that a reset root reaches through buffers and
  inverters, with the value each holds while the reset is inactive. The roots
  are ``core_rst_n`` in the tile, and at the top the second stage of the core
  reset synchronizer and the eight lanes' ``lane_rst_n`` registers, which
  reset the second broadcast stages one cycle late.
- Each gate's enable is walked back through logic to the inputs that a reset
  net drives. Every gate must reach one, or the script stops.
- A cell on that walk whose fan-out ends only at the enables of gates that lose
  the term has its reset inputs tied in place, one tie cell for each pin. A
  cell that also feeds a register's synchronous reset or another enable is
  copied with its reset inputs tied, and the cells and enables that lose the
  term move to the copy. Setting the reset inactive in the enable logic leaves
  exactly the RTL's enable, since no RTL enable reads a reset.
- At the top, an OR2 forms ``cov_access`` from the nearest core-reset net and
  the clear flag's inverted output, and an AND2 sits in front of each of the
  four access pins (``ce_in``, ``we_in`` of ``u_cov_a`` and ``u_cov_b``).
- New cells are placed on the cell they serve and legalized with every
  released cell locked; the script stops if a released cell moved. Nets whose
  pins changed lose their wires and are routed again with incremental global
  routing and the detailed router. Fill and supplies follow.
- The result takes the routed stage's place in ``build/eco1/LEVEL``, where the
  released ECO stage and final stage run unchanged. Both found nothing to
  repair.

What changed
------------

.. list-table::
   :header-rows: 1

   * - figure
     - aln_tile
     - aln_top
   * - gates that lose the reset term
     - 133 of 133
     - 88 of 93 (60 gates that synthesis added are not the wrapper's)
   * - reset pins tied
     - 8 (6 high, 2 low)
     - 85 (44 high, 41 low)
   * - cells copied with their reset inputs tied
     - 2 (an OR3 and an inverter that also feed the operand registers'
       synchronous reset)
     - 13
   * - pins moved to a copy
     - 1
     - 11, and the 4 coverage access pins to their gates
   * - cells added
     - 10 (8 tie cells, 2 copies)
     - 103 (85 tie cells, 13 copies, 1 OR2 and 4 AND2)
   * - cells moved or removed
     - 0
     - 0
   * - nets unrouted and routed again
     - 15, every one of them with a new wire length
     - 173, 168 of them with a new wire length
   * - router violations
     - 0
     - 0
   * - SS setup / FF hold before
     - +36.1 / +8.8 ps
     - +37.5 / +8.8 ps
   * - SS setup / FF hold after
     - +36.1 / +8.8 ps
     - +37.4 / +8.8 ps

The slacks are the flow's, on its own extraction. In the tile the walk found
that the edge operand gate's enable shares an OR3 with the synchronous reset
of ``operand_load``, ``operand_first`` and ``operand_last``: synthesis formed
``~(enable_edge & compute_edge & core_rst_n)`` once for both. That OR3 and the
inverter after it were copied, so the registers keep their reset.

Tile, every retied pin (from ``build/eco1/aln_tile/reports/eco_reset_gating.rpt``)::

    eco_reset_copy_2/C   _03444_  0
    _16601_/B            net605   1
    _16603_/B            net605   1
    _16602_/B            net605   1
    _16599_/A            net605   1
    _16608_/B            net605   1
    _16607_/A            _03444_  0
    _16609_/A            net605   1
    copied _16606_ (INVx1_ASAP7_75t_L) as eco_reset_copy_1
    copied _16605_ (OR3x1_ASAP7_75t_L) as eco_reset_copy_2
    moved _16607_/B from _03446_ to eco_reset_copy_net_1

Top, every retied pin (pin, the reset net it was on, the value tied)::

    eco_reset_copy_1/B                 net3734    0
    eco_reset_copy_2/A                 net10414   1
    eco_reset_copy_3/A                 net3712    0
    eco_reset_copy_4/B                 net12078   0
    eco_reset_copy_6/A                 net17988   1
    eco_reset_copy_9/A                 net2414    1
    eco_reset_copy_10/A                net3717    0
    eco_reset_copy_12/B                net3717    0
    eco_reset_copy_13/A                net3716    0
    _23380_/A                          net3711    0
    _23378_/B                          net2404    1
    _23355_/B                          net9112    0
    _23354_/B                          net9112    0
    _23383_/A                          net3713    0
    _23381_/B                          net2419    1
    _23357_/B                          net9113    0
    _23356_/B                          net9113    0
    _23377_/A                          net3715    0
    _23375_/B                          net12210   1
    _23353_/B                          net9110    0
    _23352_/B                          net9110    0
    _23374_/B                          net19195   1
    _23373_/B                          net19195   1
    _23351_/B                          net165     0
    _23350_/B                          net165     0
    _23372_/A                          net3733    0
    _23370_/B                          net2439    1
    _23349_/B                          net9108    0
    _23348_/B                          net9108    0
    _23368_/A                          net3736    0
    _23366_/B                          net2410    1
    _23347_/B                          _05146_    0
    _23346_/B                          _05146_    0
    _23365_/A                          net17973   0
    _23363_/B                          net12210   1
    _23345_/B                          net17884   0
    _23344_/B                          net17884   0
    _23362_/A                          net3723    0
    _23360_/B                          net19214   1
    _23343_/B                          net162     0
    _23342_/B                          net162     0
    _23431_/A                          net3734    0
    _23426_/B                          net2427    1
    _23422_/B                          net2427    1
    _23411_/B                          net2427    1
    _23434_/B                          net17900   1
    _23435_/B                          net17876   1
    _23392_/B                          net10314   1
    _23393_/B                          net10314   1
    _23391_/B                          net2409    1
    _23390_/B                          net2446    1
    _23389_/B                          net2434    1
    _23388_/B                          net2416    1
    _23387_/B                          net2409    1
    _23384_/B                          net2409    1
    _23394_/B                          net2407    1
    _23396_/B                          net2433    1
    _23386_/A                          net3739    0
    _23401_/B                          net2405    1
    _23395_/B                          net2433    1
    _23410_/B                          net2411    1
    _23416_/A                          net17783   0
    _23400_/B                          net19335   1
    _23399_/B                          net2408    1
    _23398_/B                          net19335   1
    _23397_/B                          net2408    1
    _23412_/B                          net2439    1
    _23455_/B                          net12078   0
    _23454_/B                          net12078   0
    _23452_/A                          net12078   0
    _23447_/B                          net17876   1
    _23437_/B                          net17876   1
    _23462_/B                          net2413    1
    _23403_/B                          net2423    1
    _23402_/B                          net2423    1
    _23335_/A                          net2413    1
    _23338_/B                          net2413    1
    _23339_/A                          net3717    0
    _23464_/B1                         net3717    0
    _23464_/B2                         net3717    0
    _23463_/B                          net3717    0
    _23461_/C                          net3717    0
    _23331_/B                          net3717    0
    _23341_/B                          net2413    1
    _23340_/B                          net2413    1

Top, copies and moved pins::

    copied _23408_ (OR2x4_ASAP7_75t_L) as eco_reset_copy_1
    copied _23419_ (AND2x2_ASAP7_75t_R) as eco_reset_copy_2
    copied _23414_ (OR2x2_ASAP7_75t_R) as eco_reset_copy_3
    copied _23445_ (OR2x2_ASAP7_75t_SL) as eco_reset_copy_4
    copied _23451_ (INVx1_ASAP7_75t_SL) as eco_reset_copy_5
    copied _23450_ (AND2x2_ASAP7_75t_L) as eco_reset_copy_6
    copied _23446_ (OR2x2_ASAP7_75t_L) as eco_reset_copy_7
    copied _23337_ (NAND2x2_ASAP7_75t_R) as eco_reset_copy_8
    copied _23326_ (AND2x2_ASAP7_75t_R) as eco_reset_copy_9
    copied _23329_ (OR2x2_ASAP7_75t_R) as eco_reset_copy_10
    copied _23328_ (AND3x2_ASAP7_75t_R) as eco_reset_copy_11
    copied _23321_ (OR2x2_ASAP7_75t_R) as eco_reset_copy_12
    copied _23359_ (OR2x2_ASAP7_75t_R) as eco_reset_copy_13
    moved _23420_/A from _08205_ to eco_reset_copy_net_2
    moved _23409_/B from _08194_ to eco_reset_copy_net_1
    moved u_blur.u_gate_config.u_icg/ENA from _08194_ to eco_reset_copy_net_1
    moved u_feeder.u_read_gate.u_icg/ENA from _08200_ to eco_reset_copy_net_3
    moved u_rasterizer.u_gate_bounds.u_icg/ENA from _08231_ to eco_reset_copy_net_4
    moved u_rasterizer.u_gate_decoded.u_icg/ENA from _08237_ to eco_reset_copy_net_5
    moved u_rasterizer.u_gate_position.u_icg/ENA from _08232_ to eco_reset_copy_net_7
    moved u_unload.u_peak_fit.u_divider.u_data_gate.u_icg/ENA from _08123_ to eco_reset_copy_net_8
    moved u_unload.u_peak_fit.u_peak_gate.u_icg/ENA from _08115_ to eco_reset_copy_net_10
    moved u_unload.u_peak_fit.u_result_gate.u_icg/ENA from _08107_ to eco_reset_copy_net_12
    moved u_unload.u_shift_gate.u_icg/ENA from _08145_ to eco_reset_copy_net_13
    moved u_cov_a.g_wide.u_macro/ce_in from _07605_ to eco_cov_gate_net_1
    moved u_cov_a.g_wide.u_macro/we_in from net20030 to eco_cov_gate_net_2
    moved u_cov_b.g_wide.u_macro/ce_in from net13501 to eco_cov_gate_net_3
    moved u_cov_b.g_wide.u_macro/we_in from net20597 to eco_cov_gate_net_4

First build
-----------

The first top ECO walked back only to the core synchronizer. The second
broadcast stage of each lane takes its reset from ``lane_rst_n``, a register,
so its 16 gates kept the term, and sign-off's ``equiv`` failed on 200
registers (``g_lane[*].u_bc1.operand_out``). The lane registers became roots,
and the script now stops when a gate that loses the term reaches no reset
input. The first build also named the access net like its cell
(``eco_cov_access``), which sign-off's netlist reader refused.

Checks
------

Sign-off on the working build, before the release run:

::

    PASS  frozen       5 of 5 items passed (aln_tile-eco1: placement, clock_tree, pins, pin_order, outline: 0 changes)
    PASS  goals        cells_added: 10 (at most 171), cells_removed: 0, cells_moved: 0
    PASS  equiv        6 of 6 items passed (aln_top-eco1)
    PASS  rtl          7 of 7 items passed (aln_top-eco1)
    PASS  frozen       5 of 5 items passed (aln_top-eco1)

The release run (release-03) gives the full sign-off of both levels.
