eco-01: the ECO stage on the routed tile and top
=================================================

Both levels now pass through a stage ``5_eco`` between routing and the final
stage, and the final stage reads its database. The stage reads the routed
database with the route stage's extracted parasitics at the slow and the fast
corner, and counts the ends under the setup and hold targets at each corner
and the slew, capacitance and fanout violations. The targets are 0 ps,
because the constraints already hold sign-off's 30 ps setup and 8 ps hold
uncertainty and the corners its 5% derates. Where nothing misses, the stage
writes the database again unchanged and says so. Otherwise it removes the
fill, repairs with incremental global routing, and runs each repair only
where its own check misses. Cells that kept their size and place are locked
during legalization. The wires of every net whose pins changed, or whose
cells are new, resized or moved, are removed before the detailed route. Fill
and supply connections then follow, and extraction gives the slack after.
The commits are 6343646 (tile), 7eb6913 (top), be962ed (tools) and dd648bc
(guarded repairs).

Default build
-------------

``make THREADS=4`` of both levels' GDS, abstract and views, on a routed build
whose stamps matched a900b06, reran only the new stage, the final stage and
what follows them. The top's floorplan, tree and route stamps were kept,
since the tile's abstract and views came out the same. Both levels found
nothing to fix:

::

    5_eco: nothing to fix, slow setup 36.1 ps hold 28.1 ps, fast setup 222.9 ps hold 8.8 ps, no slew, capacitance or fanout violation; no cell changed, no net rerouted
    5_eco: nothing to fix, slow setup 37.5 ps hold 28.1 ps, fast setup 242.3 ps hold 8.8 ps, no slew, capacitance or fanout violation; no cell changed, no net rerouted

We compared the new outputs with copies taken before the stage was added:

.. list-table::
   :header-rows: 1

   * - compared
     - aln_tile
     - aln_top
   * - ``6_final.def``, ``6_final.v``, ``6_final.spef``, ``6_final.odb``
     - same bytes
     - same bytes
   * - abstract LEF and the three timing views
     - same bytes
     - 
   * - GDS, with the date fields of the library and cell records cleared
     - same records (2,371,977)
     - same records (15,247,135)
   * - ``6_final:`` lines of the log, and the final reports
     - same
     - same
   * - ``5_eco.def`` against ``5_route.def``
     - same bytes
     - same bytes

Nothing moved. The raw GDS differs only in its dates. The rewritten database
is a little smaller than ``5_route.odb`` (9 kB at the tile, 37 kB at the top),
as the final stage's own rewrite always was, and equals the earlier
``6_final.odb``.

Hold trial on the tile
----------------------

To show the stage at work, the routed tile was copied into a scratch folder
and the stage was run with a hold target of 12 ps, 4 ps above sign-off's,
set through ``ECO_HOLD_MARGIN``. We chose a target over a copy of the
constraints with more uncertainty because the target moves only the repair
and the count of ends, while every slack figure stays on sign-off's
constraints. At 12 ps, 104 ends at the fast corner fall short, all of them
scan inputs. The run, at dd648bc:

::

    mkdir -p build/eco-demo/aln_tile
    cp build/aln_tile/5_route.odb build/aln_tile/5_route.spef build/eco-demo/aln_tile/
    ECO_HOLD_MARGIN=12 make THREADS=4 TILE=build/eco-demo/aln_tile \
        -o build/eco-demo/aln_tile/5_route.odb build/eco-demo/aln_tile/6_final.odb

The ``-o`` option keeps make from building the copied database again from
stages that the scratch folder does not hold.

::

    eco: fast corner, setup slack 222.9 ps (0 ends under 0 ps), hold slack 8.8 ps (104 ends under 12 ps)
    5_eco: 106 cells inserted, 0 resized, 0 removed, 0 moved; 212 nets unrouted and 212 rerouted in all; slow setup 36.1 to 36.0 ps hold 28.1 to 32.6 ps, fast setup 222.9 to 222.9 ps hold 8.8 to 12.0 ps (margins 0 and 12 ps); 0 slew, 0 capacitance and 0 fanout violations; 0 router violations
    6_final: slow corner, setup slack 36.02 ps, hold slack 32.57 ps
    6_final: fast corner, setup slack 222.86 ps, hold slack 12.05 ps

The 106 new cells are all BUFx2 (RVT). Legalization moved none of them, and
no other cell moved. The router went from one violation after its first
iteration to none. Against the default final DEF, the trial's DEF has 106
new components and none changed, and 106 new nets and 106 changed ones, with
pins and supply nets the same. A sign-off run of slack, electrical and
routing on the trial's DEF passed (a scratch copy of the tile's configuration
that names the trial's DEF, ``--out build/eco-demo/signoff``).

.. list-table::
   :header-rows: 1

   * - figure
     - routed tile
     - after the 12 ps trial
   * - hold FF / SS, final stage
     - +8.80 / +28.12 ps
     - +12.05 / +32.57 ps
   * - ends under 12 ps at FF
     - 104
     - 0
   * - setup SS / FF, final stage
     - +36.06 / +222.86 ps
     - +36.02 / +222.86 ps
   * - sign-off hold FF / SS
     - +8.2 / +27.0 ps
     - +11.4 / +32.1 ps
   * - sign-off setup SS
     - +43.0 ps
     - +42.9 ps
   * - cells without fill
     - 17,186
     - 17,292
   * - cell area
     - 2,629 um2
     - 2,637 um2
   * - wire
     - 52,730 um
     - 52,772 um
   * - router violations
     - 0
     - 0

The same trial on the top at a 10 ps target put 7 buffers on the 5 ends that
fell short, rerouted 14 nets with no router violations, and took fast hold
from +8.8 to +10.1 ps. The final stage ran on that layout too.

Repairs kept to what misses
---------------------------

The first version of the stage ran every repair whenever anything missed.
Two of the router's habits then showed. Its hold repair also padded ends that
met the target narrowly: the tile trial took 319 buffers and 4 resized cells
for the 104 ends, and the top trial 1,149 buffers and 183 resized cells for
its 5. The stage now passes the router's option to mend only the ends that
miss (see tools/), which gave the 106 and 7 above. The slew repair at the top
also rebuffered 100 nets (105 buffers, 88 resized) and moved 205 buffers that
it kept, although the extracted parasitics showed no limit broken. Each
repair now runs only where its own check misses.

Not checked: the slew, capacitance and fanout repair, which neither level
needed. Setup repair ran only in a scratch trial with a 40 ps setup target,
which was not committed (14 cells resized on 4 ends, none moved, no router
violations, slow setup +36.1 to +41.0 ps). The trial was not streamed to
GDS, and it had no drc, lvs or full sign-off run. The routed pictures were
not drawn again.
