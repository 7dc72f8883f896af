=======================
Dresden-ALN integration
=======================

Dresden-ALN is one aligner of the inspection processor, built in ASAP7 for
943 ps (1.06 GHz) at SS, 0.63 V and 100 C. The block ``aln_top`` is an L with
its north-east corner cut away for the sensor-link receiver. It holds the
top's own logic, nine SRAMs and eight placements of the hardened correlation
tile ``aln_tile``. These notes give the chip team what it needs to place the
block, feed it and time it. What the ports do is specified in *Dresden-ALN
interface*, and how the sizes were derived in *Dresden-ALN plan*, section
Floorplan and clocking.

The release for use is 2.1 (run release-06). Its figures that differ from
release 1.0's are under Release 2.1 below. Every other figure is that of run
release-02, the clean build and sign-off of release 1.0 at both levels, unless
another run is named. The tile's figures are those of every release, since
its layout has not changed. Figures that rest on the SRAMs' views are marked
as estimates, because those views are typical only.


Release 2.1
===========

Release 2.1 mends the configuration's copy after a core reset. In every
earlier release a ring load whose toggle left the core's synchronizer on the
last edge of a core reset was lost, and every later clip ran on the default
configuration until the next load. Releases 1.0, 1.1, 1.2 and 2.0 are
withdrawn, and their layouts must not be used.

- The ports behave as *Dresden-ALN interface* specifies, and nothing else at
  them changes. The core now copies the ring's holding register on the first
  clock after a core reset from a flag that the reset sets, whatever the
  toggle does on the last reset edge.
- Release 2.1 has three builds: release 1.0's function and release 1.1's
  function at 943 ps, and the 1.2 GHz grade. Each top was laid out again with
  one register and an OR term more. The outline, the pins and their order,
  the SRAMs and the tile placements are those of the withdrawn releases, and
  the tiles are the same byte for byte.
- The copy on the first clock after a core reset does not wait for the toggle
  and can meet a load that is changing the holding register. That load's
  toggle change copies the register again on the 3rd or 4th core edge after
  the loading ring edge, inside the 256-cycle coverage clear, so no clip takes
  a torn word.

.. list-table:: The top's figures in release 2.1 (release-06; sign-off unless
   marked "own check")
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.0's build
     - release 1.1's build
     - the grade (833 ps)
   * - setup slack, SS / TT / FF (ps)
     - +40.4 / +171.7 / +238.9
     - +40.4 / +171.7 / +239.0
     - +9.7 / +106.4 / +155.8
   * - hold slack, SS / TT / FF (ps)
     - +27.3 / +15.1 / +8.4
     - +27.3 / +15.1 / +8.4
     - +27.9 / +15.2 / +7.2
   * - flat across both levels, setup SS / hold FF (own check, ps)
     - +30.1 / +8.2
     - +30.0 / +8.2
     - +9.2 / +7.1
   * - ``core_clk`` skew over the top's registers, SS (own check)
     - 56.0 ps
     - 56.1 ps
     - 35.5 ps
   * - port registers from the mean arrival, SS (own check)
     - +21.5 ps
     - +21.5 ps
     - -14.4 ps
   * - static drop, top / both levels
     - 12.21 mV / 15.36 mV
     - 12.21 mV / 15.36 mV
     - 11.54 mV / 15.31 mV
   * - power at TT, sign-off's workload (estimate)
     - 117.71 mW
     - 117.67 mW
     - 136.70 mW
   * - standard cells at full load, TT (own check)
     - 69.58 mW
     - 69.58 mW
     - 82.17 mW
   * - held core reset, of full load (own check)
     - 95.0% (121.0% from a random start)
     - 5.2%
     - 5.4%

The scan chains keep their number and domains. In each build the top's three
core chains hold 1,804 flops each and the ring chain 114.


Release 1.1
===========

Release 1.1 changes one behaviour of release 1.0, as a functional ECO on its
routed layouts (runs eco-03 and release-03). In release 1.0 the synchronized
core reset forced every clock gate open, so an aligner held in core reset with
``core_clk`` running drew 121.1% of its full-load standard-cell power, and the
rasterizer's clear wrote both coverage SRAMs in every cycle (eco-02). In
release 1.1 a gate opens in reset only where a register behind it has a
synchronous reset: the configuration's pending gate, the image writer's
position gate, the rasterizer's clear gate and the ring's two gates. Every
other gate, all 133 of each tile among them, opens on its enable alone, and
the enables are low from the second reset cycle on. The clear writes only once
the reset has ended.

- Pins, pin order, outline, placement and clock trees are those of release
  1.0. Tie cells and a few gates were added (10 cells in the tile, 103 at the
  top), and no cell moved.
- What the ports show after a reset changes in two places, both specified in
  *Dresden-ALN interface* (sections Resets and Tile ports): a tile's
  ``sc_score`` holds what the shadow chain held after the first reset cycle,
  and the top's ``res_data`` holds through the reset until the next result.
  No result changes, and ``rect_ready``, ``img_ready`` and ``res_valid`` are
  as in release 1.0.
- Power with the core held in reset, the clock running and the window a few
  cycles into the reset, TT, standard cells: 5.4% of full load from both the
  four-state and the random two-state start (3.78 of 69.87 mW), with no SRAM
  access in the window. Release 1.0 drew 121.1% (84.63 mW) from the random
  start and 95.2% in four states. A tile held in reset draws 0.10 mW, 1.4% of
  its own full load.
- Every other figure of these notes is release 1.0's. Release-03 repeats the
  ones that the ECO can move for release 1.1: sign-off's setup and hold slack
  are unchanged at SS and FF (tile +43.0 and +8.2 ps, top +45.0 and +9.2 ps;
  at TT the tile's setup rose from +176.0 to +186.0 ps and the top's fell from
  +195.3 to +194.0 ps), the static drop is unchanged (tile 3.16 mV, top
  12.21 mV, 15.37 mV summed), and sign-off's power is 7.727 mW for the tile
  and 117.89 mW for the top (117.93 mW in release 1.0), an estimate.
- The views of release 1.1 come from ``make handoff RELEASE=1.1`` into
  ``build/handoff-1.1/``, with the same files and names as those of release
  1.0.


Release 2.0, the 1.2 GHz grade
==============================

Release 2.0 runs ``core_clk`` at 833 ps (1.2 GHz) at SS, 0.63 V and 100 C. It
is a drop-in for release 1.1: the function at every port, the outline, the pins
and their order, the SRAMs and the eight tiles are the same, and so are
``ring_clk`` (10 ns), the shift mode and every port budget in ps. It was built
again from synthesis of release 1.1's sources (runs grade-01 to grade-07), and
released as commit ``78a8161`` (run release-05).

- Both grade levels gave SIGNOFF PASS, with ``--release`` too: the tile with
  +37.8 ps of setup at SS and +8.9 ps of hold at FF, the top with +0.9 ps and
  +6.4 ps (release-05). Flat timing across both levels meets 833 ps with
  +3.1 ps (release-05).
- The abstracts of both levels compare equal to release 1.1's: outline, every
  pin's shapes, the pin order on each edge and the obstructions.
- Power at 1.2 GHz, TT: the tile draws 9.23 mW at full load in sign-off
  (7.73 mW in release 1.1). The top's standard cells draw 82.77 mW at full
  load in the project's check, and sign-off's total with the SRAMs and tiles
  is 137.2 mW, an estimate. Idle, partial load and held core reset come to
  4.9%, 54.3% and 5.7% of full load (release-05).
- Static drop with our bump map: tile 3.78 mV (0.60% of 0.63 V), top
  11.54 mV (1.83%), against shares of 0.7% and 2.3%. The top's grid adds M6 straps over
  each tile at a 2.7 um pitch, which the chip team sees only as more metal
  inside the block.
- Cell mix: SLVT is 20.3% of the tile's cells and 9.9% of the top's (18.1% in
  all), against 9.1% in release 1.1 (release-05). Each tile's scan outputs are
  driven by SLVT cells. Sign-off counts 1.25 mW of the top's
  standard cells as leakage at TT, under 1% of its power.
- The grade's hand-off views are built with ``make handoff RELEASE=2.0`` into
  ``build/handoff-2.0/``, with Liberty timed at 833 ps, and read back within
  their tolerances at both levels (release-05). A timing view cannot hold a
  bound that ignores the clock latency: the top's reset ports and the
  crossing of ``scan_en`` to ``ring_clk`` are timed by the top's constraints,
  and the read-back lists them as not compared.
- Sign-off's DRC checked windows holding 94.1% of the tile's routed signal
  wire and 95.3% of the top's, all clean (release-05).


Outline and pins
================

The die's bounding box is 525.312 x 226.8 um with its origin at the
south-west corner. The core lies 2.16 um inside every edge. The notch runs
from x = 325.296 um and y = 118.8 um to the north-east corner of the die
(200.016 x 108.0 um, or 197.856 x 105.84 um measured from the core). In the
layout database the die is the full rectangle, and the notch is a placement
blockage and a routing obstruction on M1 to M9. We put no cell, wire, strap or
pin inside it, so the chip can use it on every layer.

.. list-table::
   :header-rows: 1
   :widths: 18 40 8 8 26

   * - edge
     - ports
     - pins
     - layer
     - pin centres (um)
   * - west, x = 0
     - ``rect_valid``, ``rect_data[63:0]``, ``rect_ready``
     - 66
     - M4
     - y = 121.068 to 176.748
   * - west, x = 0
     - ``cfg_in``, ``cfg_load``, ``cfg_out``, ``ring_clk``, ``core_rst_n``,
       ``ring_rst_n``
     - 6
     - M4
     - y = 95.724 to 105.420
   * - west, x = 0
     - ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 41
     - M4
     - y = 0.780 to 177.516
   * - south, y = 0
     - ``res_valid``, ``res_data[63:0]``, ``res_ready``
     - 66
     - M5
     - x = 225.228 to 240.012
   * - south, y = 0
     - ``core_clk``
     - 1
     - M5
     - x = 200.268
   * - notch, west side
     - ``img_valid``, ``img_last``, ``img_ready``, ``img_data[63:0]``
     - 67
     - M4
     - x = 325.052, y = 119.868 to 157.884
   * - notch, south side
     - ``img_data[127:64]``
     - 64
     - M3
     - x = 326.385 to 363.825, y = 118.556

- The pins on the die edges are 0.084 um deep and one track wide (0.024 um).
- The image pins face the sensor-link receiver from the notch's inner corner.
  They are 0.288 um long, stand 0.576 um apart and end 0.1 um short of the
  notch, because the notch's obstruction counts as metal for spacing. M3 and
  M4 carry no grid straps there. A pin that would touch a grid via takes the
  next slot instead, so a few slots are empty.
- The scan pins of the tile chains sit in groups by their tiles
  (y = 48.9 to 50.3, 60.2 to 60.9 and 176.8 to 177.5 um). Chains 16 to 18
  take a third of the west edge each.

The tiles and SRAMs stand as follows (origin of each instance, die
coordinates). The SRAMs have no layout in the kit, so the block's GDS holds
them as empty cells of their masters, and the chip's GDS merge must supply
their drawing.

.. list-table::
   :header-rows: 1
   :widths: 32 22 26 20

   * - instance
     - master
     - origin (um)
     - orientation
   * - ``u_tile0``, ``u_tile1``
     - ``aln_tile``
     - (2.160, 2.160), (106.464, 2.160)
     - MY
   * - ``u_tile2``, ``u_tile3``
     - ``aln_tile``
     - (325.296, 2.160), (429.600, 2.160)
     - R0
   * - ``u_tile4``, ``u_tile5``
     - ``aln_tile``
     - (2.160, 177.120), (106.464, 177.120)
     - R180
   * - ``u_tile6``, ``u_tile7``
     - ``aln_tile``
     - (325.296, 60.480), (429.600, 60.480)
     - MX
   * - ``u_cov_a``, ``u_cov_b``
     - fakeram_256x128
     - (23.760, 71.376), (62.080, 71.376)
     - MY, R0
   * - ``u_tmpl_a``, ``u_tmpl_b``
     - fakeram_256x128
     - (153.616, 71.376), (181.136, 71.376)
     - MY, R0
   * - ``u_img_even_a``, ``u_img_odd_a``
     - fakeram_256x128
     - (202.176, 120.960), (229.696, 120.960)
     - MY, R0
   * - ``u_img_even_b``, ``u_img_odd_b``
     - fakeram_256x128
     - (250.736, 120.960), (278.256, 120.960)
     - MY, R0
   * - ``u_score``
     - fakeram7_256x32
     - (210.816, 4.896)
     - MY

The SRAM instances are the ``g_wide.u_macro`` (``g_narrow.u_macro`` for the
score SRAM) inside each wrapper.

The tile is 93.528 x 47.52 um. Its 67 signal pins sit on M5 along its north
edge in R0, and its supply pins are its M5 straps.


Layers
======

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - signals
     - clock
     - supply
   * - ``aln_tile``
     - M2 to M5
     - M4 and M5
     - M1 and M2 rails, M5 straps (the pins)
   * - ``aln_top``
     - M2 to M7
     - M4 to M7
     - M1 and M2 rails, M5 to M9 straps, M9 straps as pins

- Over the L no layer is left free. M1 to M7 carry our signals, and M8 and M9
  carry only our grid. Sign-off found no signal net above M7 (release-02).
- Inside a tile, M6 and above belong to the top, which runs its M6 straps and
  its upper grid across every tile.
- The notch is free on every layer.


Power grid and supplies
=======================

The top's grid covers the L and stops at the notch. Its M9 straps are the
block's supply pins, and the chip feeds them from its bumps. The tiles' M5
straps are reached from the M6 straps that cross them, and the SRAMs' M4
supply pins through M5 straps over each macro.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 22 26

   * - layer
     - shape
     - width (um)
     - pitch per net (um)
     - where
   * - M1, M2
     - rails
     - 0.018
     - every row
     - cell rows of both levels
   * - M5
     - vertical straps
     - 0.12
     - 10.8 (4.32 over SRAMs)
     - tile core (its pins), top rows, over each SRAM
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
     - whole L, across the tiles
   * - M7
     - vertical straps
     - 0.544
     - 10.8
     - whole L
   * - M8
     - horizontal straps
     - 1.6
     - 10.8
     - whole L
   * - M9
     - vertical straps, supply pins
     - 1.6
     - 10.8
     - whole L

Supply pins:

- ``aln_top``: 48 M9 straps per net, 1.6 um wide at a 10.8 um pitch, centred
  at x = 13.46 + 10.8 k um for VDD and x = 10.26 + 10.8 k um for VSS. They run
  the height of the core, except those east of the hub column, which end at
  y = 117.8 um below the notch (19 of VDD, 18 of VSS).
- ``aln_tile``: 9 M5 straps per net, 0.12 um wide at a 10.8 um pitch across
  the core height.

M6 runs at half the M5 pitch because a tile draws about twice the current per
area of the logic around it, and the finer M6 gives each tile 81 vias per net
into its M5 pins (run top-05).

Bump map
--------

Sign-off's static IR drop of the top assumes a bump map of our own, which the
top's sign-off configuration lists as its power sources. It must be checked
against the real package, and the IR figures below stand only for this map.

- Flip-chip pads of 16 um on a 43.2 um grid, VDD and VSS alternating in both
  directions, 25 per net, none over the notch.
- Each pad is centred between two M9 straps and two M8 straps of its own net
  and feeds both M9 straps at the two M8 crossings and midway between them.
  That gives 6 points per pad and 150 points per rail.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - net
     - pad row y (um)
     - pad centres x (um)
   * - VDD
     - 13.46
     - 18.86, 105.26, 191.66, 278.06, 364.46, 450.86
   * -
     - 56.66
     - 62.06, 148.46, 234.86, 321.26, 407.66, 494.06
   * -
     - 99.86
     - 18.86, 105.26, 191.66, 278.06, 364.46, 450.86
   * -
     - 143.06
     - 62.06, 148.46, 234.86
   * -
     - 186.26
     - 18.86, 105.26, 191.66, 278.06
   * - VSS
     - 31.86
     - 58.86, 145.26, 231.66, 318.06, 404.46, 490.86
   * -
     - 75.06
     - 15.66, 102.06, 188.46, 274.86, 361.26, 447.66
   * -
     - 96.66
     - 318.06, 404.46, 490.86
   * -
     - 118.26
     - 58.86, 145.26, 231.66
   * -
     - 161.46
     - 15.66, 102.06, 188.46, 274.86
   * -
     - 204.66
     - 58.86, 145.26, 231.66

IR drop
-------

Static drop is at most 3% per rail of the 0.63 V supply (18.9 mV), shared as
1.0% (6.3 mV) in the tile and 2.0% (12.6 mV) at the top (*Dresden-ALN plan*,
section Power grid and IR drop). The tile is analysed with ideal supplies at
its own M5 pins, and the top with ideal supplies at the 150 bump points. The
two worst figures are added, whichever rail and place they come from.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 28 12 16

   * - level
     - rail
     - drop, of 0.63 V
     - worst point
     - limit
     - run
   * - ``aln_tile``
     - VDD
     - 2.70 mV, 0.43%
     - clock buffer at (11.34, 13.77)
     - 6.3 mV
     - release-02
   * - ``aln_tile``
     - VSS
     - 3.16 mV, 0.50%
     - (11.23, 14.04)
     - 6.3 mV
     - release-02
   * - ``aln_top``
     - VDD
     - 12.2 mV, 1.94%, estimate
     - ``u_tile7`` at (478.93, 84.24)
     - 12.6 mV
     - release-02
   * - ``aln_top``
     - VSS
     - 10.7 mV, 1.70%, estimate
     - ``u_tile5`` at (150.85, 200.88)
     - 12.6 mV
     - release-02
   * - both levels
     - worst
     - 3.16 + 12.21 = 15.37 mV, 2.44%, estimate
     -
     - 18.9 mV
     - release-02

- Sign-off takes the drop from the workload's power at the typical corner and
  states it as a share of that corner's 0.70 V (1.74% on the top's VDD). The
  project's own check adds the drops in mV and holds them to the 0.63 V
  figures above.
- The top's VDD drop leaves 0.4 mV of its share. It grew from 10.2 mV in
  release-01 because each tile now counts with the power of its own
  testbench's full load (7.73 mW against 6.46 mW from the top's workload).
- The top's figures are estimates, because the SRAMs' power comes from their
  typical view. Sign-off counts each SRAM twice: at its Liberty power (26.9 mW
  for the nine) and at the full-access figure of the top's limits
  (``[power] macro_mw``: 2.5 mW for each 256x128 and 1.0 mW for the 256x32,
  21.0 mW). In release-02 its macro power of 109.73 mW is the eight tiles at
  7.727 mW each (61.82 mW), the SRAMs' Liberty power (26.91 mW) and those
  21.0 mW. The top's power and drop are therefore high rather than low.
- The first grid read 4.77% of 0.70 V on VDD (run top-04). The finer upper
  straps and the bump map above brought it to 1.46% (run top-05).


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 13 17 20 30 20

   * - clock
     - pin
     - period (func, shift)
     - mean arrival at the registers, SS / TT / FF
     - domain
   * - ``core_clk``
     - south, M5
     - 943 ps, 10 ns
     - 476.6 / 356.1 / 286.9 ps
     - all but the ring
   * - ``ring_clk``
     - west, M4
     - 10 ns, 10 ns
     - 170.7 / 127.3 / 102.5 ps
     - ring shift and holding registers, update toggle

- The two clocks are asynchronous. The ring's update toggle reaches the core
  through a two-stage synchronizer, and the holding register is held still
  while the core copies it on a toggle change. The copy on the first clock
  after a core reset does not wait for the toggle and can meet a load, whose
  toggle change copies the register again on the 3rd or 4th core edge after
  the loading ring edge, before any clip can start. The only path from the core to the ring is ``scan_en``.
- The top's tree balances the tiles' clock pins against the tiles' own
  insertion delay. ``core_clk`` skew over the top's registers is 42.2 ps at SS
  and the clock slew at the registers 25.8 ps at TT (sign-off, release-02).
- Setup slack is +45.0 ps at SS and hold slack +9.2 ps at FF at the top,
  +43.0 ps and +8.2 ps in the tile, and +42.4 ps and +8.2 ps flat across both
  levels (release-02).

Resets
------

Both resets are asynchronous and active low at the pin. Each passes its own
reset synchronizer and is used synchronously inside, so its clock must run
while the pin is low. A domain is in reset from the first rising edge of its
clock after the pin falls, and is released on the second rising edge after
the pin rises. The tiles leave reset two cycles after the top, within the
rasterizer's clear. The pins are constrained to reach their synchronizers
within one core period and carry no hold requirement.

The two resets are independent (*Dresden-ALN interface*, section Resets):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - core reset alone (``core_rst_n``)
     - ring reset alone (``ring_rst_n``)
   * - outputs in reset
     - ``rect_ready``, ``img_ready`` and ``res_valid`` low; ``res_data``
       holds (release 1.1) until the first result after the reset
     - ``cfg_out`` shows 0 (bit 0 of the default word)
   * - traffic
     - every clip in flight ends, and every result not yet taken is lost,
       also one being offered
     - core traffic goes on without a pause, and clips in flight keep their
       configuration
   * - after the release
     - ``img_ready`` rises after the first clock, so the earliest image beat
       is taken on the 2nd clock. ``rect_ready`` follows the 256-cycle
       coverage clear, so the earliest rectangle is taken on the 257th.
       The next result has sequence number 0.
     - the first ring clock shifts or loads as usual and flips the update
       toggle once
   * - configuration
     - the pending configuration is set to the defaults and then copied from
       the ring's holding register. The ring, ``cfg_out`` and a shift in
       progress are untouched.
     - shift and holding registers return to the defaults, a shift in
       progress is lost, and the core takes the defaults

A reset of both domains starts both from their defaults, and the order in
which the two pins rise is free.

The senders must restart in step after a core reset (*Dresden-ALN interface*,
sections Image stream and Requests that meet). Neither stream carries a clip
number, so the block pairs clips and windows by their order since the reset
and cannot detect a mismatch.

- Both senders restart with the same clip, normally the oldest whose result
  was not taken.
- The rectangle sender starts from that clip's first rectangle, and the image
  sender from beat 0 of its window.
- A sender that restarts at any other clip pairs every later template with
  the wrong window.
- An image sender that goes on out of step has its beats dropped up to and
  including the next ``img_last``.

Modes
-----

- ``func``: ``core_clk`` at 943 ps, ``ring_clk`` at 10 ns, ``scan_en`` low.
- ``shift``: ``scan_en`` high, both clocks at 10 ns.

No other mode is constrained.


Port budgets
============

Every budget counts from the mean clock arrival at the level's own registers,
so the insertion delay cancels (*Dresden-ALN plan*, section Clock tree and
port budgets). The port registers stay on the ordinary tree and must lie
within 30 ps of that mean. Inside the block a port path has the period less
the outside delay and the 30 ps of setup uncertainty. Each budget holds in
both directions, the returning ready included. The minimum outside delay is 0
on every port, and every input is taken as driven by a BUFx2_ASAP7_75t_L and
every output as loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 16 18 18

   * - interface (``func``)
     - clock
     - outside delay
     - inside the block
     - worst setup slack, SS
     - worst hold slack, FF
   * - image (notch)
     - ``core_clk``
     - 330 ps
     - 583 ps
     - +224.3 ps
     - +31.1 ps
   * - rectangles (west)
     - ``core_clk``
     - 470 ps
     - 443 ps
     - +88.9 ps
     - +20.2 ps
   * - results (south)
     - ``core_clk``
     - 425 ps
     - 488 ps
     - +149.0 ps
     - +35.5 ps
   * - scan ports and ``scan_en``
     - ``core_clk``
     - 100 ps
     - 813 ps
     - +117.1 ps
     - +20.0 ps
   * - ring (``cfg_*``, chain 19)
     - ``ring_clk``
     - 4 ns
     - 5.97 ns
     - +5,612.7 ps
     - +95.3 ps

In ``shift`` every port has 4 ns outside. The slacks are sign-off's, with its
extraction (release-02). The resets' recovery at their synchronizers has
+653.5 ps (``core_rst_n``) and +848.8 ps (``ring_rst_n``) at SS.

The scan enable runs about 520 um across the die to the far tiles and then
through each tile's own tree, which is why its budget in ``func`` leaves only
100 ps outside.

The port-register skew, measured at SS in release-02:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - mean arrival
     - sign-off
     - clock report
   * - ``aln_tile``
     - 212.5 ps
     - 8.4 ps
     - 8.1 ps (71 port registers)
   * - ``aln_top``, ``core_clk``
     - 476.6 ps
     - 29.4 ps
     - 9.3 ps (326 port registers)
   * - ``aln_top``, ``ring_clk``
     - 170.7 ps
     - 3.3 ps
     - 3.0 ps (3 port registers)

Sign-off counts 5,411 of the top's registers as port registers, the tiles'
broadcast stages among them, and its worst is a broadcast register of lane 6.
The clock report counts the registers at the block's pins only. The top's
final stage prints a third figure ("port registers within 23.6 ps of the
mean" at SS). Its set is every register in the fan-out of an input other than
the clocks, ``scan_en`` and both resets included, and every register in the
fan-in of an output, so it holds nearly all of the top's 5,415 registers and
is a spread of the whole tree, not a port-register figure.

The tile's pins have budgets of their own, also counted from the mean arrival
at the tile's registers. The outside delay is the top's share between its
register and the tile's pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - tile pins
     - outside delay (``func``)
     - inside the tile
   * - ``bc_*`` inputs, ``core_rst_n``
     - 470 ps
     - 443 ps
   * - ``sc_shift`` in, ``sc_score`` out
     - 600 ps
     - 313 ps
   * - scan ports, ``scan_en``
     - 470 ps (4 ns in ``shift``)
     - 443 ps

The tile's registers land +11.4 to +18.6 ps from the top's mean at SS
(release-02, clock report).


Scan
====

Full scan covers every register but the six synchronizer flops of the top.
Each chain holds one clock domain, and the chains are stitched by location
after placement. Every scan flop has only an inverted output, so a chain
inverts from ``scan_in`` to ``scan_out`` when its flop count is odd.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - chains
     - clock
     - flops each
     - content
   * - 0 to 15
     - ``core_clk``
     - 1,652 or 1,653
     - tile t holds chains 2t and 2t + 1
   * - 16, 17, 18
     - ``core_clk``
     - 1,803, 1,804, 1,804
     - the top's own core registers, in slices from south to north
   * - 19
     - ``ring_clk``
     - 114
     - the ring

The chain lengths are those of run release-02, in which every one of the 20
chains shifted. The longest chain takes 1,804 shift cycles, 18.0 us at
10 ns.

- ``scan_en`` selects the scan input of every scan flop and is the test enable
  of every clock gate, so in ``shift`` every gate is open.
- In ``func`` the scan enable must be held low. Sign-off checks the laid-out
  function with ``scan_en`` at 0 only. Raised in operation, it would open every
  gate and turn every scan flop into a shift stage.
- While ``scan_en`` is low the scan inputs have no effect. The value of
  ``scan_out`` is not specified in ``func``. After a reset the ends of the
  tile chains (``scan_out[15:0]``) stay unknown for a while in a four-state
  simulation, because those chains end on datapath flops without a reset
  (2,793 of the workload's 24,579 core edges, run checks-01).


Programming the configuration ring
==================================

The ring is a 56-bit shift register on ``ring_clk`` with a holding register
behind it (*Dresden-ALN interface*, section Configuration ring).

1. With ``cfg_load`` low, shift in 56 bits on ``cfg_in``, bit 0 first.
   ``cfg_out`` shows bit 0 of the shift register, so six aligners can be
   chained ``cfg_out`` to ``cfg_in``. The first 56 bits sent end in the last
   aligner of the chain.
2. Raise ``cfg_load`` for one ``ring_clk`` edge. The holding register takes
   the shift register, which holds, and the update toggle flips.
3. The core's pending configuration changes on the 3rd or 4th ``core_clk``
   edge after the loading ring edge. A clip whose first rectangle is accepted
   on the 4th edge or later takes the new word, one accepted on the 2nd or
   earlier the old one, and one accepted on the 3rd either.
4. The next ``cfg_load`` may follow no sooner than 4 ring cycles later.

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 52

   * - bits
     - field
     - default
     - meaning
   * - 11:0
     - coef0
     - 1612
     - centre tap of the blur kernel
   * - 23:12
     - coef1
     - 1000
     - taps at distance 1
   * - 35:24
     - coef2
     - 224
     - taps at distance 2
   * - 47:36
     - coef3
     - 18
     - taps at distance 3
   * - 55:48
     - tile_enable
     - 8'hff
     - bit t enables tile t (vertical lags 2t and 2t + 1)

The default word is 56'hff0120e03e864c. A clip keeps the configuration it
took through every stage, so a load never changes a clip in flight.


Views and constraints
=====================

``make handoff`` writes the views of each level to ``build/handoff/aln_tile/``
and ``build/handoff/aln_top/``. They are built from the routed databases and
sign-off's runs, and never committed.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - view
     - content
     - corners or modes
   * - GDS
     - the layout. The top's holds the tiles' drawing and the SRAMs as empty
       cells.
     -
   * - LEF
     - abstract: the outline is the die's box, the L is obstructed on every
       layer and the notch is left free, so that the image pins on its inner
       edges can be reached from it
     -
   * - Verilog
     - netlist, with supply pins and without
     -
   * - Liberty
     - timing model, each corner written in its own session from an SDC
       without ``set_driving_cell``
     - slow, typical, fast
   * - SPEF
     - sign-off's extraction
     - SS, TT, FF
   * - SDC
     - self-contained constraints with the mean arrival resolved, so that no
       procedure of ours is needed to read them
     - ``func``, ``shift``
   * - manifest
     - checksum of every file
     -

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - corner
     - Liberty
     - SPEF
     - conditions
   * - slow
     - slow
     - SS
     - SS, 0.63 V, 100 C
   * - typical
     - typical
     - TT
     - TT, 0.70 V, 25 C
   * - fast
     - fast
     - FF
     - FF, 0.77 V, 0 C

- The ``func`` SDC times operation. Setup is signed off at SS and hold at SS
  and FF, and sign-off times both modes at all three corners.
- The ``shift`` SDC times scan shift, with both clocks at 10 ns and
  ``scan_en`` held high.
- Each Liberty view is written in a session of its own. With several corners
  loaded, every view took the slow corner's clock-to-output, which hides hold
  misses at the level above.
- The driving cell is left out of the view's SDC, because it would otherwise
  count into every arc.
- The Liberty views carry the ``func`` constraints.
- The top's netlist instantiates ``aln_tile`` and the two SRAM masters. Timing
  it from its netlist needs the tile's views of the same corner and the kit's
  SRAM views, whose delays our SDC derates by 10% either way.
- In release-02 the three SPEF files of each level hold the same parasitics.
  Sign-off's extraction uses one set of rules for every corner.


Power
=====

Standard-cell power is measured at TT from the testbench's activity on the
final netlists of both levels, the tiles included, and the SRAMs are left out
(*Dresden-ALN plan*, section Power targets). Each run is simulated twice: in
four states, and from a random two-state start, in which every net has a
value. Both are judged.

.. list-table::
   :header-rows: 1
   :widths: 28 20 18 18 16

   * - run of the testbench
     - window
     - four states
     - random start
     - limit
   * - ``workload`` (full load)
     - 7,831 to 22,321 ns
     - 69.87 mW
     - 69.89 mW
     -
   * - ``idle``
     - 418 to 7,019 ns
     - 3.27 mW, 4.7%
     - 3.42 mW, 4.9%
     - 15%
   * - ``partial_load`` (tiles 0 to 3)
     - 8,110 to 17,770 ns
     - 37.90 mW, 54.2%
     - 37.97 mW, 54.3%
     - 65%

All figures are from release-02. Of the idle power 2.28 mW is clock,
0.81 mW sequential and 0.19 mW combinational. Full load splits into
32.06 mW sequential, 20.32 mW combinational and 17.48 mW clock.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - figure
     - value
     - run
   * - registers behind a clock gate
     - 98.8% (tile 99.5%, top 95.7%), at least 90%
     - release-02
   * - sign-off power of the tile, its own testbench's full load, TT
     - 7.73 mW
     - release-02
   * - sign-off power of the top, workload, TT
     - 117.9 mW, of which 109.7 mW in the tiles and SRAMs (estimate)
     - release-02

The activity has its limits:

- In four states, nets that stay unknown never toggle: 1.5% of the nets in the
  workload, 31.2% in partial load and 65.3% in idle, mostly datapath registers
  that are never written there, such as those of the disabled tiles. From a
  random two-state start no net is unknown, and the ratios move by 0.2 points
  at most, because those nets sit behind stopped clocks. Counted as toggling
  once a cycle, which no net behind a stopped clock can do, they would put
  idle at 189% and partial load at 141% of full load. Clock pins were never
  unknown.
- The own check's full-load figure covers standard cells only. Sign-off's
  power adds the SRAMs and each tile at the power of its own testbench's full
  load, and takes its own window, so the two do not compare directly.
- Sign-off's activity comes from a simulation without cell delays, so glitch
  power is left out.
- Power is measured at TT only.
- In a held core reset release 1.0 forced every clock gate open, and the
  tiles' registers without a reset loaded in every cycle: 121.1% of full load
  from a random two-state start, 95.2% in four states (eco-02). Release 1.1
  draws 5.4% there (section Release 1.1).


Estimates
=========

The SRAM views are typical only (*Dresden-ALN plan*, section Timing and power
of the macros). These figures rest on them and are estimates:

- Every path to or from an SRAM. Our SDC derates the SRAMs' delays by 10% in
  every analysis (1.10 late, 0.90 early).
- The SRAMs' power: 26.9 mW from their Liberty in every run, to which
  sign-off adds the full-access figures of the top's limits (21.0 mW), so it
  takes them at 47.9 mW. Their Liberty power does not follow the accesses, so
  only the access counts of the held-reset run show the clear's writes.
- Sign-off's power of the top (117.9 mW) and with it the top's IR drop
  (12.2 mV on VDD, 10.7 mV on VSS) and the sum over both levels (15.4 mV).
- The SRAMs' clock arrival, +17.2 to +35.1 ps from the top's mean at SS, the
  image SRAMs latest (release-02, clock report).


Open items
==========

Both levels of every build of release 2.1 are signed off (release-06), and no
item stands in ``signoff/pending``. What the chip team must still confirm:

- The bump map is ours. It must be checked against the package, and the top's
  IR drop analysed again on the real map. On ours the top's VDD drop leaves
  0.4 mV of its 12.6 mV share.
- The SRAM views are typical only, so the figures listed under Estimates stand
  until views of every corner exist.
- The TT corner is not timed flat, power is measured at TT only, and the
  four-state reset check runs on the RTL and the synthesized netlists, not on
  the final ones.
- A capture mode has no constraints of its own.
- The top's image pins face into the notch, which the abstract leaves free on
  every layer. The chip's wiring to them runs in the notch.
