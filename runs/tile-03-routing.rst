tile-03: clock tree, routing and the final tile
================================================

The placed tile of tile-02 was taken through four new stages: the clock tree
with its repair, global routing with a second repair on global-route
parasitics, detailed routing with fill, and the final stage with extraction,
the GDS and the routed picture. From the tree on, the slow and the fast corner
are loaded together.

The tree is built from LVT BUFx4, BUFx8 and BUFx12 (a BUFx12 at the root) with
a 20 ps skew target. The constraints are then read again with the tree marked
built, and setup and hold are repaired with a 10 ps hold margin. Fill uses
FILLER and FILLERxp5 of every threshold flavour, because the placer refuses a
gap whose implant it has no filler for. The first pass (17:22) was clean at
every stage:

- The tree came out at 231.4 to 241.4 ps of latency with 10.0 ps of skew and
  36.7 ps of largest slew at a register. In a scratch trial of the tree
  before the stage existed, the root gate ``u_tile_gate`` saw its clock about
  210 ps before its registers, which its short enable path (``shift_request``
  to ``tile_active``) absorbs.
- Hold before the repair was -50.8 ps at a scan input. The repair put 633 hold
  buffers after the tree and 189 on global routes.
- Global routing first left an overflow of 3 tracks on 3 gcell edges, and 0
  after the extra iterations. The router had 1,139 violations after its first
  iteration and none at the end.

Port buffers
------------

The first full sign-off on this layout failed the electrical check:

::

    fail port_buffers: 6 ports meet logic with no buffer or pad between: bc_compute, bc_enable, bc_first, bc_last, core_rst_n and 1 more

Six inputs, among them the broadcast controls and the reset, drove their
logic straight from the pin. The clock tree stage now runs ``buffer_ports``
ahead of the tree, which puts a BUFx3 on every switching port (34 inputs and
32 outputs).

Setup margin
------------

With the port buffers in, setup at the final stage fell from +20.7 to +14.5 ps,
because the setup repair sizes cells down for area until about 10 ps remain.
The repairs
after the tree and on global routes now run with ``-setup_margin 20``, which
keeps 20 ps in hand. The final tile came out at +36.1 ps, with 28 cells fewer
than the first pass.

::

    4_cts: setup slack 30.2 ps, tns 0 ps, hold slack 10.0 ps, 16982 cells, 2613 um2 of cells, utilization 60.9%, SLVT 8.9%
    5_1_grt: setup slack 28.0 ps, tns 0 ps, hold slack 10.0 ps, 17186 cells, 2629 um2 of cells, utilization 61.2%, SLVT 8.8%
    5_route: setup slack 36.1 ps, tns 0 ps, hold slack 8.8 ps, 17186 cells, 2629 um2 of cells, utilization 61.2%, SLVT 8.8%
    6_final: slow corner, setup slack 36.06 ps, hold slack 28.12 ps
    6_final: fast corner, setup slack 222.86 ps, hold slack 8.80 ps

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (17:22)
     - port buffers and margin (17:41)
   * - setup slack SS, flow extraction
     - +20.7 ps
     - +36.1 ps
   * - hold slack SS / FF, flow extraction
     - +25.9 / +8.4 ps
     - +28.1 / +8.8 ps
   * - setup slack FF
     - +218.5 ps
     - +222.9 ps
   * - TNS
     - 0
     - 0
   * - setup at global route
     - +12.8 ps
     - +28.0 ps
   * - hold buffers (tree / global route)
     - 633 / 189
     - 603 / 204
   * - cells without fill
     - 17,214
     - 17,186
   * - utilization
     - 61.3%
     - 61.2%
   * - global-route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - wire
     - 50,663 um
     - 52,730 um
   * - sign-off setup SS / hold FF
     - +25.0 / +8.5 ps
     - +43.0 / +8.2 ps
   * - sign-off port skew / clock slew TT
     - 8.1 ps / 25.5 ps
     - 8.1 ps / 25.5 ps

Stale GDS
---------

The second full sign-off (17:42) failed lvs and drc on the new layout:

::

    fail gds/wires: 238063 wires, vias or pins of the database are missing from the GDS: ...
    fail gds/cells: 79207 cells differ between the GDS and the database: ...

The GDS was older than the database. Its rule depended on the final DEF,
which is written beside the database and has no recipe of its own, so make
took it as unchanged and did not stream again after the final stage was
rebuilt. The GDS and the routed picture now depend on the final database. The
GDS is written as ``build/aln_tile/aln_tile.gds``, the name that the top's
sign-off configuration expects, beside the abstract and the views. Streamed
again, the layout passed lvs and drc in the next run (tile-04).

The abstract and the three timing views for the top are now made from the
routed tile (extracted parasitics, propagated clocks), so a change of the tile
reruns the top from its floorplan.

Not run here: the equivalence target on the routed netlist (sign-off's equiv
and rtl checks cover it), the TT corner in the flow's own reports, and IR drop,
which only sign-off measures. Antenna does not apply, since the kit has no
antenna rules.
