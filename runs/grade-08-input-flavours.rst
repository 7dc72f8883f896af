grade-08: the grade's top laid out again with the mended configuration
======================================================================

The mend of the configuration's copy after a core reset (commit ``c8b8a4d``)
adds one register and one OR term to ``u_config``, so every top was
synthesized and laid out again from the changed RTL. The tiles do not contain
the configuration, and their final DEF, netlist and GDS kept release-05's
SHA-256. Each layout below was checked with ``signoff run --only
slack,electrical`` before a full run. Times are UTC on 2026-12-23.

Release 1.x
-----------

The top of release 1.1's build (``make all eco``) came out of the router at
+32.5 ps setup at SS and +9.1 ps hold at FF in the router's timer, and sign-off
read +43.1 ps and +9.0 ps. Its pins, however, had moved (see Pins below).

The grade's top
---------------

The grade's top routed at -8.4 ps, the ECO stage's repair took it to +1.0 ps in
the router's timer, and sign-off failed it::

    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.003043 ns (at least 0), rect_data[43] to
            u_rasterizer.entry1[43]$_DFF_P_/D; 21 of 18305 endpoints miss, by 0.02012 ns in all

Every missing path ran from a rectangle input through seven RVT ``BUFx2``
cells that the clock tree stage's hold repair had put there (about 205 ps at
SS) into the rasterizer's entry registers. The router's timer read the same
path at +7.5 ps. Both timers count the input budget (470 ps) from the register
nearest the mean clock arrival, which each picks in its own session: sign-off
took ``u_rasterizer.stage1_y[79]`` (510.8 ps at SS) and the router's timer
``u_feeder.select_odd`` (498.3 ps), so sign-off's reading was 10.5 ps shorter.
At FF the router's timer gave these paths 41 to 52 ps of hold.

The grade's top now has an ECO stage of its own (``flow/aln_top/eco_1200.tcl``,
which takes the place of release 1.x's ECO stage in the grade's copy of the
flow, as the tile's does). Before the usual repair it finds every path from an
input port with under 25 ps at SS in the router's timer and moves its buffers
from RVT to LVT and its other cells except registers to SLVT. An ASAP7 cell and
its twins of the other flavours have the same outline and pins, so no wire
moves. Three trials were made, each a new layout from the floorplan on (about
a minute) followed by the sign-off slack check (about 4 minutes):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ECO stage
     - cells moved
     - sign-off, setup at SS
   * - none (the ECO stage's repair only)
     - 0
     - -3.0 ps, 21 endpoints, ``rect_data[43]``
   * - buffers and logic to LVT, the worst path of each input port
     - 445
     - -5.4 ps, 1 endpoint, ``rect_valid`` to ``u_rasterizer.rect_ready``,
       whose logic was already LVT
   * - buffers to LVT and logic to SLVT, the worst path of each input port
     - 449 (4 SLVT)
     - -0.2 ps, 1 endpoint, ``rect_valid`` to ``u_rasterizer.port_open``,
       a second endpoint of that port
   * - as above, every endpoint of each input port under 25 ps
     - 459 (7 SLVT)
     - +9.7 ps, hold +7.2 ps at FF

The last is the committed stage (commit ``5f45c64``). Its repair then resized
15 cells and rerouted 54 nets, with no router violation, and the router's
timer gave +1.1 ps setup at SS and +9.1 ps hold at FF. ``signoff run --only
logic`` on this layout passed structure, equivalence with the mended
synthesis, crossings and the check against the RTL.

Pins
----

Release 1.x's top had its pins placed by the grid stage's pin placer, from
the placement, so the new layout put them elsewhere. The first release run of
the mend (release-06, commit ``a67f07a``) found it in the grade's own checks,
which hold the grade's abstracts to those of release 1.x's build::

    FAIL lef_compare: 270 differences
    pin rect_data[19]: only in reference: M4 RECT 0 130.56 0.084 130.584
    pin rect_data[19]: only in candidate: M4 RECT 0 129.696 0.084 129.72

The grade places and fixes its pins from the plan that ``make
grade-pin-plan`` took from release 1.1's routed layout, so it kept the chip's
pins while release 1.x's build did not. Commit ``c11769b`` moves that step
into the top's floorplan, which every build runs, and removes the grade's own
floorplan part. The grade's layout came out byte for byte the same (DEF
SHA-256 ``c14f0c9167a861de...``), and release 1.x's top was laid out again:
+28.2 ps setup at SS and +8.9 ps hold at FF in the router's timer, and
+40.4 ps and +8.4 ps in sign-off's slack check of release 1.1's build.

What was not checked here: the full sign-off, the own checks and DRC, which
the release run (release-06) made.
