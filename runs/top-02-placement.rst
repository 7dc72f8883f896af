top-02: the top through placement
=================================

The top was placed on its L-shaped floorplan (die 525.312 x 226.8 um, notch
197.856 x 105.84 um, L core area 94,969 um2, 53.9% utilization entering
placement) at SS with 5% derates, 10% on the SRAMs, 30 ps setup uncertainty
and ideal clocks. Paths into and out of the tiles are timed by the tile's slow
view, so they are estimates.

First run (-346 ps). The worst paths were not in the datapath:

::

    scan_out[18] (output)                     599.00  945.22 -346.22 (VIOLATED)
    u_image_writer.group[1]$_SDFFE_PP0P_/SI   881.32 1090.86 -209.54 (VIOLATED)
    u_tile3/scan_en (aln_tile)                626.85  715.03  -88.18 (VIOLATED)
    u_blur.pair_product[167]$_DFF_P_/D        883.40  953.05  -69.66 (VIOLATED)

- The stitch brought every chain back to the north edge, the tile's pin edge,
  so the top's chains ended 300 to 450 um from their pins on the west edge.
  The stitch now starts and ends each of the top's chains at the west edge.
- ``scan_en`` had 314 ps of input delay, which left 313 ps to cross 520 um
  and reach the far tiles. The scan ports now have 100 ps in the functional
  mode. Their 4 ns budget in the shift mode is unchanged.
- Timing-driven placement left long buffer chains on ``scan_en``. The stage
  now runs setup repair without pin swaps after repair_design.
- The blur's 12x9 products miss by up to 70 ps, all local. This is RTL-bound
  and was handed to the RTL for retiming.

=========================  =========  ============  ==================
figure                     first run  chains fixed  routed tile views
=========================  =========  ============  ==================
setup WNS                  -346.2 ps  -13.1 ps      -2.7 ps
setup TNS                  -2,436 ps  -20 ps        -5 ps
hold (ideal clocks)        -4.9 ps    -4.7 ps       not recorded
cells                      37,777     38,231        38,943
utilization placed         54.4%      54.5%         54.5%
global-route overflow      0          0             0
=========================  =========  ============  ==================

The last column is the same floorplan on the tile's views from its routed
layout. Its remaining misses are the blur's product and sum stages. The
floorplan check passes on each run and was seen to fail on a DEF with
``res_data[0]`` moved off the south edge. The early sign-off run on the
placed DEF passed lock, placement, exceptions, constrained and sdc.

Not run here: clock tree, hold repair, the fast corner, routing, IR drop and
equivalence of the placed top.
