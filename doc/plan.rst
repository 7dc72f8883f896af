================
Dresden-ALN plan
================

Dresden-ALN aligns an acquired wafer image to the design. For each 64x64-pixel
clip it rasterizes the design rectangles into area coverage, blurs the coverage
with the optics' point-spread kernel into a template, correlates the template
against an 80x80 window of the image over 16 vertical by H horizontal lags, and
reports the best lag with a subpixel offset. The inspection processor carries
six aligners, and this is one full instance.

The block is built in ASAP7 for 1.06 GHz (943 ps) at the SS corner, 0.63 V and
100 C. It is a top level, ``aln_top``, with its own logic and nine SRAMs, and
eight placements of one hardened correlation tile, ``aln_tile``. The
requirements estimate about 225,000 cells, 8 x 26,000 in the tiles and 17,000
in the top. The first syntheses (runs tile-01 and top-01) give about 140,600,
with 8 x 15,160 in the tiles and 19,362 in the top.

H is the package parameter ``LAGS_H``. We planned for H = 16 and accept 12 to
16, set after the first synthesis to the value that brings the tile nearest
26,000 cells. The first tile synthesis (tile-01) gave 15,160 cells at H = 16,
13,346 at 14 and 11,269 at 12, about 950 cells per step of H. No H in the range
comes nearer the estimate, and H stays at 16. The tile is smaller than estimated
because the lags need no more than the structure below, and we add nothing to
reach a size. Figures below are given at H = 16 wherever H does not appear in
them.

The tile's estimate is therefore corrected to about 15,200 cells at H = 16,
from that synthesis. Sign-off's cell count is a ceiling at twice each level's
estimate, because synthesis settings alone move a count by half: 30,400 for
the tile and 34,000 for the top (twice 17,000). It is not a size that the
design should reach.

What is seen at the ports and in the configuration registers is specified in
*Dresden-ALN interface*. This plan covers what lies behind the ports.


Data flow and clip schedule
===========================

A clip passes four stages, and each stage works on its own buffer of a
ping-pong pair. Up to four clips are in flight.

.. list-table::
   :header-rows: 1
   :widths: 8 18 22 30 22

   * - stage
     - unit
     - reads
     - writes
     - cycles per clip
   * - R
     - rasterizer
     - rectangle stream
     - coverage buffer A or B
     - 2 per word update
   * - B
     - blur
     - coverage buffer
     - coverage (in place), template buffer A or B and its mean register
     - about 2,070
   * - I
     - image writer
     - image stream
     - image set A or B (an even and an odd buffer)
     - 400 beats
   * - C
     - feeder and tiles
     - template buffer, image set
     - tile accumulators, shadow registers
     - 64 x (64 + H)
   * - P
     - unload and peak fit
     - tile shadow registers, score buffer
     - score buffer, result stream
     - 2H per enabled tile (256 at H = 16) + about 60

Correlation sets the rate. For every template row y the feeder spends 64 + H
cycles. In the first H cycles (fill cycles) image columns enter the tiles'
shift registers. In the last 64 (compute cycles) T'(x, y) is broadcast for
x = 0 to 63 and every lag adds one product. This gives:

- Feeding one clip takes 64 x (64 + H) = 64 x 80 = 5,120 cycles.
- The clip period target is 5,120 + 40 = 5,160 cycles, measured from result to
  result in steady state. The 40 cycles cover the buffer swap and the control
  between clips. At 943 ps this is 4.87 us, or about 205,000 clips per second.
  When tile enables change between clips, single intervals differ from the
  feeding period by 2H cycles per tile of difference, and the target holds for
  their mean.
- The sequencer runs the rows of a clip back to back and idles two cycles
  between clips (the buffer release, then a fresh full flag). The feeding
  period is 64 x (64 + H) + 2 = 5,122 cycles whenever the buffers and the
  unload are ready. That leaves 38 of the 40 cycles, and the workload run in
  RTL simulation (bench-01) measured 5,122.
- At H = 12 the period is 64 x 76 + 40 = 4,904 cycles.
- The testbench reports the measured period as ``FIGURE clip_cycles N`` and H
  as ``FIGURE lags_h N``. The workload run must give at most
  64 x (64 + H) + 40.

Every other stage must fit in one period to sustain that rate:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - stage
     - cost per clip
     - room in 5,160 cycles
   * - rasterizer
     - a read and a write of the single-port coverage SRAM per word update
     - 2,580 word updates
   * - blur
     - one word per four-cycle slot (four pixels a cycle), 2 x 256 slots for
       the two passes and 5 slots of pipeline, 517 x 4 = 2,068 cycles
     - within the 2,600 planned, leaving 3,092
   * - image writer
     - one word per accepted beat
     - 400 cycles at the full beat rate
   * - unload and peak fit
     - one score a cycle (2H per enabled tile, 256 for eight tiles at H = 16),
       about 10 cycles of read-out control, then about 50 for the neighbour
       reads and two divisions
     - about 316 cycles

A rectangle that touches columns c0 to c1 and row groups g0 to g1 costs
(c1 - c0 + 1) x (g1 - g0 + 1) word updates. A rectangle over the whole clip
costs 4 x 64 = 256. Realistic clips (tens of rectangles) stay well under
2,580. A clip that needs more lengthens the period through ``rect_ready`` and
loses no data.

Start rules:

- Each stage starts a clip when its input buffer is full and its output buffer
  is free.
- The feeder starts clip m when a template buffer and an image set are full and
  the score buffer is free for the unload of clip m-1, which means that the
  peak fit has read what it needs of clip m-2. The unload of clip m-1 then ends
  about 256 cycles into clip m, long before the shadows are needed again. A
  held result therefore stalls the feeder before any shadow register is
  overwritten.
- Clip start and clip end flags travel down the broadcast pipeline with the
  first and last operands. Each accumulator loads, rather than adds, the first
  product of a clip, and the shadow registers take the accumulators once the
  last product has been added.
- The rectangles of a clip and the image windows pair by order of arrival
  since the last core reset. After a core reset both senders restart with the
  same clip (*Dresden-ALN interface*, section Image stream).
- A clip takes the pending configuration when its first rectangle is accepted
  and carries that copy (coefficients, tile enables) with its buffers through
  every stage as ping-pong side data. No clip runs under two configurations.


Arithmetic
==========

Word growth and rounding follow the approach of *An FPGA-Based Four-Channel
128k-Point FFT Processor Suitable for Spaceborne SAR*, section 3.2 (Strategy of
Fixed-Point FFT Word Length Adjustment). Every sum is carried at full precision
and the word is cut once, at a defined point. In this design there are four
such points: the end of each blur pass, the mean, and the subpixel division.
The correlation sums are never rounded or saturated.

Coverage
--------

Rectangles use signed 15-bit coordinates in 1/16 pixel, half-open. Pixel
(px, py), with px and py in 0..63, gets ox x oy, where
ox = max(0, min(x1, 16 px + 16) - max(x0, 16 px)) and oy likewise. Each overlap
is 0 to 16, and one rectangle adds at most 256 to a pixel. Coverage adds over
rectangles and saturates at 255. A fully covered pixel reads 255. The
read-modify-write adds a 9-bit contribution to an 8-bit value and saturates
the 9-bit sum.

Blur
----

The kernel is (c3 c2 c1 c0 c1 c2 c3) with unsigned 12-bit coefficients from the
ring. The horizontal pass computes
``h(x, y) = sat255((sum over k of c|k| cov(x + k, y) + 2048) >> 12)``, with
cov = 0 outside 0..63. The vertical pass does the same on h, with h = 0 outside
0..63, and gives the template T(x, y).

- The kernel is symmetric, so the taps at distance k are added first (at most
  510, 9 bits) and multiplied once by c|k|. A pair product is at most
  4,095 x 510 = 2,088,450, below 2^21, and the centre product at most
  4,095 x 255 = 1,044,225, below 2^20. Four lanes of four multipliers make four
  pixels a cycle.
- A pass sum is at most 7 x 4,095 x 255 = 7,309,575, and 7,311,623 with the
  rounding constant, below 2^23 = 8,388,608. The pass sums are 23 bits wide.
- The ring accepts any coefficients, so the sum must not wrap for a kernel that
  does not add up to 4,096. A 21-bit sum would wrap for all coefficients at
  4,095 on full coverage (7,311,623 mod 2^21 = 1,020,167, which gives 249
  instead of 255).
- After the shift the value is at most 1,785 (11 bits) and saturates to 255.
  With the default kernel (1612, 1000, 224, 18, summing to 4,096) full coverage
  gives (4,096 x 255 + 2,048) >> 12 = 255.

Mean and template operand
-------------------------

- The mean sum over the 4,096 template pixels is at most 4,096 x 255 =
  1,044,480, and 1,046,528 with the rounding constant, below 2^20. The mean
  sum is 20 bits wide, and mean = (sum + 2048) >> 12 lies in 0..255.
- Each template buffer has its own mean register, selected with the buffer.
  The blur of clip n+1 ends while clip n is still being fed, so a single mean
  register would change the operand in mid-clip.
- T' = T - mean lies in -255..255 and is carried as 9-bit signed.

Correlation
-----------

score(dx, dy) = sum over x, y in 0..63 of T'(x, y) x I(x + dx, y + dy), for
dy = 0..15 and dx = 0..H-1.

- One product is at most 255 x 255 = 65,025 in magnitude, below 2^16. The
  product register is 17 bits signed.
- A score is the sum of 4,096 products, and its magnitude is at most
  4,096 x 255 x 255 = 266,342,400, below 2^28 = 268,435,456.
- 29 bits hold the score with its sign. We carry 30 bits, because the peak fit
  forms s(-1) - s(+1), whose magnitude is below 2^29, and 30 bits hold that
  difference without a wider word. The accumulator cannot overflow.
- Each clip makes 4,096 x 16 x 16 = 2^20 multiply-accumulates in 4,096 compute
  cycles, 256 a cycle in 2 x 16 lags per tile.

Peak fit
--------

The peak and its offsets are defined in *Dresden-ALN interface*, section Result
stream. Write s0 for the peak score and a = s0 - s(-1), b = s0 - s(+1) along
one axis.

- s0 is the maximum over the enabled window and both neighbours are inside it
  (otherwise the axis is flagged and q = 0), so a >= 0 and b >= 0.
- Then s(-1) - s(+1) = b - a and s(-1) - 2 s0 + s(+1) = -(a + b), so
  q = round(128 (a - b) / (a + b)). Because ``|a - b| <= a + b``,
  ``|q| <= 128``, and q fits 9 bits signed. A positive q means that the peak
  lies toward the +1 neighbour.
- num = 256 (s(-1) - s(+1)) is below 2^37 in magnitude (38 bits signed). den =
  2 (s(-1) - 2 s0 + s(+1)) is zero or negative and below 2^31 in magnitude
  (32 bits signed).
- The integer form
  ``q = sign(num) sign(den) floor((2 |num| + |den|) / (2 |den|))`` has a
  quotient of at most floor(514 (a + b) / (4 (a + b))) = 128. A
  restoring divider therefore needs 8 steps per axis. One sequential divider
  serves both axes at two cycles a step, 32 cycles for the pair.


Units
=====

Top level ``aln_top``, about 17,000 cells of its own:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - content
   * - rasterizer
     - rectangle decode and clipping, walk over columns and row groups,
       pipelined read-modify-write of 16 pixels a word with saturation and a
       forward from the previous update to the same word. After a core reset it
       clears both coverage buffers (256 cycles) before raising ``rect_ready``.
   * - blur
     - horizontal pass over a 7-word window in row-group order, written back
       in place. Vertical pass column by column over a 3-word window into the
       template buffer, clearing each coverage word after its last read and
       accumulating the mean.
   * - image writer
     - stores the even row groups (0, 2, 4 in 240 words) and the odd ones (1, 3
       in 160 words) of a window, and realigns on ``img_last``
   * - feeder
     - clip sequencer (row and column counters), template read with removal of
       that buffer's mean, reads of two row groups and a 16-of-32 row select,
       broadcast pipeline, tile clock-gate enables
   * - unload and peak fit
     - reads the enabled tiles' shadow chains into the score buffer while
       tracking the argmax, reads the four neighbours, divides, and formats the
       result
   * - configuration
     - ring shift and holding registers on ``ring_clk``, update toggle,
       synchronizer, pending configuration in the core
   * - wrappers
     - SRAM, clock gate, synchronizer and reset synchronizer wrappers

Tile ``aln_tile``, about 15,200 cells at H = 16:

- Two lag rows (dy = 2t and 2t + 1 in tile t) by H lags (dx = 0..H-1).
- Every broadcast input is registered at the tile's edge. The controls (slot
  enable, compute, first, last) arrive one cycle ahead of their data, and the
  registered controls open the gates of the data registers that load next.
- Each lag row has an H-stage shift register of 8-bit image pixels, which shifts
  in every slot (fill or compute) of a clip in an enabled tile. In the compute
  slot of T'(x, y) the register holds columns x + H - 1 down to x, and lag dx
  takes column x + dx. The last column of a row (63 + H) is shifted in but
  never multiplied.
- Each lag has operand registers (9-bit T', 8-bit pixel) that load only in
  compute slots of an enabled tile, a 9x8 signed-by-unsigned multiplier, a
  17-bit product register and a 30-bit accumulator. The accumulator loop
  (product into the sum, and its hold mux) is one cycle by design, because
  every cycle adds to the same lag. The accumulator loads, rather than adds,
  the product of the first slot.
- The shadow registers of the 2H lags form a chain. They capture the
  accumulators on the edge after the last add and then shift one score a cycle
  toward the read-out port during the next clip.

The registers follow from this structure. The lag array holds
2H x (9 + 8 + 17 + 30 + 30) + 2 x 8H = 204 H registers, which is 3,264 at
H = 16, and the edge data registers 25 more, all behind clock gates. Only the
16 control registers at the edge and in the stage sequence run on the ungated
clock. The first tile synthesis (tile-01) confirms this count: 3,305
registers, of which 3,289 (99.5%) sit behind the tile's 133 clock gates.


Memories
========

Every macro is accessed through the SRAM wrapper, which drives the chip enable
only on an access and registers read data in the cycle after a read, because
the macro's output is unknown without an access. Read data is valid two cycles
after the read is issued and held until the next read returns. The macros are
single port. No macro is read and written in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 18 12 50

   * - role
     - macro
     - instances
     - word and address
   * - coverage A/B
     - fakeram_256x128
     - ``u_cov_a``, ``u_cov_b``
     - 16 rows of one column, row r of the group in bits 8r+7:8r, at address
       row group x 64 + column (group 0..3)
   * - template A/B
     - fakeram_256x128
     - ``u_tmpl_a``, ``u_tmpl_b``
     - as coverage, blurred pixels
   * - image even A/B
     - fakeram_256x128
     - ``u_img_even_a``, ``u_img_even_b``
     - groups 0, 2, 4 at (group / 2) x 80 + column, words 0..239
   * - image odd A/B
     - fakeram_256x128
     - ``u_img_odd_a``, ``u_img_odd_b``
     - groups 1, 3 at (group / 2) x 80 + column, words 0..159
   * - score
     - fakeram7_256x32
     - ``u_score``
     - one 30-bit score at dy x 16 + dx

Template row y needs image rows y to y + 15, which lie in row groups y / 16 and
y / 16 + 1. Two consecutive groups are always one even and one odd, so the
feeder reads one word from each buffer of the set and selects 16 of the 32
rows. The last row needed is 63 + 15 = 78, in group 4.

Accesses
--------

Ping-pong ownership gives each macro one owner at a time, and each owner makes
at most one access a cycle. The feeder reads one template word and two image
words per compute cycle, and two image words per fill cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - macro and owner
     - accesses per cycle
     - per clip at H = 16
     - share of 5,160 cycles
   * - coverage, rasterizer
     - 1 (read or write)
     - 2 per word update
     - up to 100%
   * - coverage, blur
     - 1
     - about 1,024 (two passes, read and write each word)
     - 20%
   * - template, blur
     - 1 write
     - 256
     - 5%
   * - template, feeder
     - 1 read per compute cycle
     - 4,096
     - 79%
   * - image even and odd, writer
     - 1 write per beat
     - 240 and 160
     - 5% and 3%
   * - image even and odd, feeder
     - 1 read each per cycle
     - 5,120 each
     - 99%
   * - score, unload and peak fit
     - 1
     - 256 writes, 4 reads (2 fewer on each axis flagged as an edge)
     - 5%

The image read path carries 2 x 128 = 256 bits a cycle into the row select and
the template path 128 bits a compute cycle, of which the feeder uses one 8-bit
pixel.

Timing and power of the macros
------------------------------

The SRAM views are typical only. Every figure that rests on them is an estimate.

- The macro gives read data 218 ps after the clock and needs 50 ps of setup and
  50 ps of hold at every corner. Because the view does not follow the corner,
  its delays carry a 10% derate in every analysis (1.10 late, 0.90 early), so
  read data arrives between 196 and 240 ps after the clock edge.
- Read data goes only to the wrapper's register beside the macro. That path has
  943 - 30 - 240 = 673 ps before the register's setup.
- Hold sets the harder limit. Every address, data and enable input needs at
  least 50 + 8 = 58 ps from its launching clock edge, plus the clock skew to the
  macro. A register's clock-to-output at FF is about 30 ps, so about 28 ps must
  come from the wire and hold buffers on each of the 8 x 138 + 42 = 1,146 macro
  inputs. The pin channels between facing SRAMs leave room for them. The hold
  buffers that the placement adds are recorded in the top placement run.
- For IR each 256x128 is taken at 2.5 mW and the 256x32 at 1 mW at full access,
  21 mW for the nine macros (33 mA at 0.63 V). At full load the feeder's three
  macros run at 79% and 99% duty, about 2.5 x (0.79 + 2 x 0.99) = 6.9 mW, an
  estimate.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 943 ps (``func``), 10 ns (``shift``)
     - everything but the ring
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - ring shift and holding registers, update toggle

Resets:

- ``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each passes
  its own reset synchronizer, which asserts with the pin and releases on the
  second clock edge.
- Functional registers use the synchronized reset synchronously, because the
  ASAP7 scan flops have no asynchronous reset. Datapath registers have no
  reset. Only the reset synchronizers use an asynchronous reset.
- Inside the tile the reset goes from the pin straight to the 16 control
  registers, and the tile leaves the top 470 ps for it. In release 1.0 it also
  went to the enables of the 133 clock gates. One net from the synchronizer to
  eight tiles across the die cannot meet that budget, so each tile gets its own
  chain of two reset registers, one beside each of its broadcast stages. The
  feeder and the unload take the synchronized reset directly, as the other top
  units do.
- Every tile therefore enters and leaves reset two cycles after the top. The
  rasterizer's 256-cycle clear follows every core reset, and no clip can reach
  a tile in those cycles. The clear writes the coverage SRAMs only once the
  reset has ended.
- The synchronized reset opens only the clock gates whose registers have a
  synchronous reset, five at the top and none in the tile, so that those
  registers see it. Every other gate opens on its enable alone, and the reset
  closes those enables from the second reset cycle on (Clock gating and power,
  Gates in reset). In release 1.0 the reset forced every clock gate open.
- What each reset alone does at the ports is specified in *Dresden-ALN
  interface*, section Resets.

Configuration crossing:

- ``cfg_load`` copies the ring shift register into the holding register and
  flips the update toggle. The toggle crosses to the core through a two-stage
  synchronizer, and on a change the core copies the holding register into its
  pending configuration.
- The holding bus is quasi-static. Consecutive ``cfg_load`` pulses are at least
  4 ring cycles (40 ns) apart, while the core copies the holding register on
  the 3rd or 4th core edge after the toggle flips, at most 3.8 ns later. The
  bus is constrained by a maximum delay of one core period, without clock skew,
  from the holding register to the pending register. The synchronizer's first
  stage is the only other crossing.
- On the first clock after a core reset the core copies the holding register
  once more, from a flag that the reset sets and without waiting for the
  toggle. That copy can meet a load that is changing the holding register. The
  load's own toggle change then copies the register again on the 3rd or 4th
  core edge after the loading ring edge, inside the 256-cycle coverage clear and
  so before any clip can take the pending configuration.
- Nothing crosses from the core to the ring.

Modes:

- ``func``: ``core_clk`` at 943 ps, ``ring_clk`` at 10 ns, ``scan_en`` low.
- ``shift``: ``scan_en`` high, both clocks at 10 ns. Every clock gate has its
  test enable on ``scan_en``.
- Full scan covers every register but the synchronizers. Each chain holds one
  clock domain: two per tile, three core chains in the top and one ring chain,
  20 in all. Chains are stitched in layout by location.
- The tile placement run (tile-02) stitched the tile's 3,305 flops into chains
  of 1,652 and 1,653. One load takes 1,653 shift cycles, 16.5 us at 10 ns.

Cell flavours: LVT is the base (registers, clock tree, bulk logic). SLVT is
used only on critical paths and on at most 28% of the cells at each level,
which keeps the whole design under 28% as well. RVT may be used to recover
leakage.


Floorplan and clocking
======================

The tile is hardened once and placed eight times. It routes signals on M2 to
M5, over the M1 and M2 rails, with its supply pins on M5. The top routes
signals on M2 to M7 and carries power on M8 and M9 down to the tiles' M5
pins. The tile's pins sit on one edge, and each
copy is oriented (mirrored as needed) so that this edge faces a channel that
leads to the hub.

Tile
----

- The core is sized from the synthesized netlist with its scan flops and taps
  at 58% utilization. The tile placement run (tile-02) gave a core of
  92.448 x 46.440 um (die 93.528 x 47.520 um), 58.9% after placement. The tile
  is about twice as wide as it is tall.
- All 67 signal pins sit on M5 on the north edge: 4 controls, 9 operand and 16
  pixel bits, ``sc_shift`` and 30 score bits, ``core_clk``, ``core_rst_n`` and 5
  scan pins. VDD and VSS are M5 straps across the core height at a 10.8 um
  pitch, joined from M6 at the top.
- The pin edge is the long edge. Every copy faces a channel or the hub row
  along its full width.

Top
---

The outline is an L, a rectangle with its northeast corner cut away for the
sensor-link receiver. With u the tile pitch (a tile plus a channel of at most
12 um), not to scale:

::

          x=0       1u        2u        3u        4u        5u
     3u  +---------+---------+---------+ . . . . . . . . . +
         |   T4    |   T5    | image   :      notch        :
         |         |         | SRAM x4 :  (sensor link)    :
     2u  +---------+---------+---------+---------+---------+   image pins on the
   west  | rasterizer, blur  | feeder  |   T6    |   T7    |   notch's inner edges,
   rect  | coverage x2, ring | tmpl x2 |         |         |   at the inner corner
   cfg   +---------+---------+---------+---------+---------+
   scan  |   T0    |   T1    | score,  |   T2    |   T3    |
         |         |         | peak fit|         |         |
     0   +---------+---------+---------+---------+---------+
                     south: results, core_clk

- The hub is a cross: a row from the west edge to the middle, and a column from
  the south edge to the notch. Each unit sits by its pins and by its neighbours
  in the data flow. The feeder sits at the crossing with the template SRAMs
  beside it. The image SRAMs fill the north arm by the inner corner, next to
  the image pins and above the feeder. The coverage SRAMs sit by the
  rasterizer and the score SRAM by the peak fit.
- Tiles T0 to T3 sit south with their pins north, and T4 to T7 north of them
  with their pins south. T0, T1, T4 and T5 face the hub row, and T2, T3, T6 and
  T7 face the channel east of the hub column.
- The score pins lie near one end of the tile's pin edge, and the copies are
  also mirrored to bring them to the side of the hub column, where the unload
  is: T2 and T3 in R0, T6 and T7 in MX, T0 and T1 in MY, T4 and T5 in R180.
- The notch is cut from the placeable and routable area on every layer, and no
  power stripe crosses it.
- Channels between tiles are plain and at most 12 um wide. No signal crosses
  more than one tile without a register or a buffer in a channel.

The arms are sized from their macros first. A fakeram_256x128 is 16.72 x 84 um
with its pins on one long edge (M4), and a fakeram7_256x32 is 8.36 x 42 um.
Every macro stands upright and faces its partner across a pin channel.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - margin
     - um
     - holds
   * - channel between tiles
     - 10.8
     - plain routing, under the 12 um limit
   * - strip between a hub SRAM and a tile's pin edge
     - 10.8
     - the tile's last broadcast stage
   * - pin channel between facing SRAMs
     - 10.8
     - read logic and the hold buffers on the SRAM inputs
   * - channel of the coverage pair
     - 21.6
     - rasterizer and blur
   * - west strip
     - 21.6
     - ring, reset synchronizers, rectangle input registers
   * - halo around every macro
     - 2.16
     -

- Hub row height: 84 + 2 x 2.16 + 2 x 10.8 = 109.92 um (an upright SRAM, its
  halos and the strips to the tiles on either side).
- Hub column width: 2 x (2 x 16.72 + 10.8) + 4 x 2.16 + 10.8 = 107.92 um (two
  facing pairs of image SRAMs, set A and set B, their halos and a strip for the
  image writer by the notch).
- The north arm is then at least 84 + 2 x 2.16 = 88.32 um tall. Sized by
  utilization alone it would not hold six SRAMs, which is why the template
  pair stands in the hub row west of the crossing.
- The coverage pair stands in the hub row by the west strip, and the score SRAM
  in the south band of the hub column with its pins toward the peak fit.

Utilization
-----------

Utilization is standard cells, taps and macros (tiles counted whole) over the
core area, without the notch, taken on the netlist that enters placement.

- Tile: core area = (cell area with scan flops and taps) / 0.58.
- Top: the area of the L = (top cell area with scan flops and taps + 8 x tile
  area + macro area) / 0.54.
- The nine macros take 8 x 16.72 x 84 + 8.36 x 42 = 11,587 um2.
- With W and H the tile's width and height and c the channel, the core of the
  L is a = 4W + 2c + 107.92 wide and b = 2H + 109.92 tall before widening, and
  the notch is n = 2W + c wide above a bottom at f = 2H + c + 10.8. Growing the
  hub row and the hub column both by d gives an area of
  (a + d)(b + d) - n (b + d - f), and d is solved from the 54% target. The
  sizes then snap up to 1.08 um.
- The outline that these give is fixed at RTL freeze.

The top placement run (top-02) sized the L from the top's synthesized netlist
(19,362 cells of its own) and the tile's abstract. The hub row and the hub
column grew from 109.92 and 107.92 um by 17.18 um and snapped to 127.44 and
125.28 um, which gives a die of 525.312 x 226.8 um, a notch of
197.856 x 105.84 um and an L core of 94,969 um2 at 53.9% entering placement.
These sizes follow the top's cell area until RTL freeze.

RTL freeze and outline
----------------------

The RTL was frozen at commit ``558e775``, made after the first placed and
routed runs of both levels. From then on an RTL change needs a reason from a
report, a review or a failing test. One change followed, for a failing test:
commit ``c8b8a4d`` mends the configuration's copy after a core reset with one
register and an OR term at the top, and the outline stays.

The outline follows from the utilization targets on the netlists synthesized
from that commit, as derived above:

- Tile: 2,469.6 um2 of cells with their scan flops and taps over 0.58 gives a
  core of 92.448 x 46.440 um (172 rows of 1,712 sites) and a die of
  93.528 x 47.520 um.
- Top: 3,513 um2 of the top's own cells, about 548 um2 of taps and
  47,143 um2 of macros (eight tiles whole and nine SRAMs) over 0.54 need an L
  of 94,969 um2. The die's bounding box is 525.312 x 226.8 um, and the notch
  is 197.856 x 105.84 um at the north-east corner, from x = 325.296 um and
  y = 118.8 um to the corner. The hub row is 127.44 um tall and the hub
  column 125.28 um wide.

The floorplans take these figures as fixed settings and no longer size the
die from the netlist. Each prints the utilization that the outline gives and
stops if the netlist needs more of the core than the placement density (68%
in the tile, 60% at the top), since the placer cannot spread the cells below
their own density. The floorplan checks hold the die and the notch to the
figures above.

Broadcast
---------

Per cycle the feeder sends every tile the 9-bit T' operand and two image pixels
(rows y + 2t and y + 2t + 1 for tile t), 25 data bits, and four control flags
(slot enable, compute, first, last) that lead the data by one cycle and serve
as the clock-gate enables. The image bits differ per tile (128 in all) and the
operand goes to all eight. In all, 137 data bits leave the feeder each cycle,
about 145 Gbit/s.

- By route length from the feeder, T5 and T6 are near, T1, T2, T4 and T7 in the
  middle, and T0 and T3 far.
- Every tile gets the broadcast through the same number of register stages.
  The feeder's output registers are the first stage, shared by all tiles. Each
  tile then has two stages of its own, stage 0 at the feeder side of the hub
  and stage 1 at the hub or channel edge that faces the tile's pins, fenced to
  the rows along that edge. From the feeder's output register to the tile's
  edge register is three cycles for every tile, and the last hop is short.
- Controls lead their data by one cycle at every stage. Each stage registers
  its controls on the ungated clock and gates its data registers with them, and
  the flags leave a stage qualified by the tile's enable. The stages of a
  disabled tile therefore stay quiet.
- The feeder times the unload's start from the same depth (``BC_STAGES`` = 2),
  so the two must change together.

Clock tree and port budgets
---------------------------

- ``core_clk`` enters on the south edge at the hub. The top's tree balances the
  tiles' clock pins against the tiles' own insertion delay, taken from the
  tile's timing model. ``ring_clk`` enters on the west edge and drives only the
  ring registers beside it, on a tree of its own.
- The SRAM clock pins are left out while the register tree is built. Each is
  then fed by a buffer of its own from the net of a nearby leaf of ungated
  registers, and the image SRAMs, which lie far from such a leaf, one level
  further up. Hung on a leaf directly, a macro's clock pin (25 fF) slows that
  leaf and clocks the macro late, which costs hold on every macro input.
- Port budgets count from the mean clock arrival at the level's registers, so
  insertion delay cancels. The port registers stay on the ordinary tree within
  30 ps of that mean and get no useful skew.
- Each interface's budget holds in both directions, the returning ready
  included. Inside the block a port path has the period less the outside delay
  and the 30 ps setup uncertainty, and the port register's skew of up to 30 ps
  comes out of that.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - interface
     - outside delay
     - inside the block
     - after 30 ps of port-register skew
   * - image (notch edges)
     - 330 ps
     - 943 - 330 - 30 = 583 ps
     - 553 ps
   * - rectangles (west)
     - 470 ps
     - 943 - 470 - 30 = 443 ps
     - 413 ps
   * - results (south)
     - 425 ps
     - 943 - 425 - 30 = 488 ps
     - 458 ps
   * - ring (west)
     - 4 ns
     - 10 - 4 - 0.03 = 5.97 ns
     - 5.94 ns

The tile's pins have budgets of their own, also counted from the mean clock
arrival. The outside delay is the share that the top gets between its
register and the tile's pin.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - tile pins
     - outside delay
     - inside the tile
   * - ``bc_`` inputs, ``core_rst_n``
     - 470 ps
     - 443 ps to the edge and control registers (in release 1.0 also to the
       gate enables)
   * - ``sc_shift`` in, ``sc_score`` out
     - 600 ps
     - 313 ps, a register at the edge in each direction
   * - scan ports
     - 470 ps (4 ns in ``shift``)
     - 443 ps

The 600 ps on the score read-out cover the far tiles (T0 and T3), whose
``sc_score`` wires run straight to the unload's select without a register on
the way.

Every top-level port is driven by a BUFx2_ASAP7_75t_L and loaded with 10 fF.
With the minimum outside delay at 0 ps, hold at a port register needs the pin
path to cover the register's hold, 8 ps of uncertainty and up to 30 ps of skew.

Pin counts per edge: the notch's inner edges carry the 131 image pins, the
west edge 113 (66 rectangle, 3 ring, 41 scan, ``ring_clk`` and both resets), and
the south edge 67 (66 result and ``core_clk``). At the M4 and M5 pitch of
48 nm even ten tracks per pin take only 63 um for the image bus.


Clock gating and power
======================

Every clock gate is the clock-gate wrapper around an ASAP7 ICG. Each register
group is gated by its own activity, not by the tile enable alone, so an enabled
tile with no clip is quiet. Every register on a gate's enable path runs on the
ungated clock, so that no gate can hold its own enable closed.

A clip's tile enables travel with its slots down the broadcast pipeline. A tile
that the next clip disables therefore keeps its clock until the previous clip's
last products are added, its shadows have captured them and the unload has read
them out, about 256 cycles into the next clip. Only the next clip's own slots
leave the tile alone.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - level
     - group
     - enable
   * - tile
     - whole tile (root of the groups below)
     - any slot, product, add, capture or read-out in flight in this tile
   * - tile
     - edge pixel and operand registers
     - a slot, or a compute slot, of an enabled tile
   * - tile
     - image shift register, per lag row
     - every slot of a clip in an enabled tile
   * - tile
     - operand registers, per lag
     - compute slots of an enabled tile
   * - tile
     - product registers, per lag
     - a valid operand in the stage before
   * - tile
     - accumulators, per lag
     - a valid product in the stage before
   * - tile
     - shadow chain, per lag
     - clip-end capture or a read-out shift
   * - top
     - rasterizer, blur, image writer, feeder, unload and peak fit
     - the unit's own activity
   * - top
     - broadcast stages, per tile
     - clip activity and that tile's enable
   * - top
     - SRAM read registers
     - the cycle after a read

A tile has 5 + 8H gates at its own level (133 at H = 16). The ungated
registers are those on gate enable paths (the tiles' 16 control registers, the
broadcast stages' controls, the feeder's sequencer), the ping-pong state, the
port handshake registers and the synchronizers. The first syntheses (tile-01,
top-01) put 99.5%
of the tile's registers behind a gate and 95.7% of the top's (5,291 of 5,531,
behind 93 gates from the RTL and 60 that synthesis added), 98.8% over the whole
design against the 90% target.

The tile's gates open in these cycles, counted as in *Dresden-ALN interface*,
section Tile ports, with a slot's controls on the pins in cycle f and
``sc_shift`` high on the pin in cycle m. A gate that is open in a cycle passes
the clock edge at its end.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - gate (in ``aln_tile``)
     - open in cycle
   * - ``u_tile_gate``
     - f + 1 and f + 2 of every slot, f + 3 and f + 4 of a compute slot, f + 5
       of the clip's last slot, m + 1
   * - ``u_edge_pixel_gate``
     - f + 1 of every slot
   * - ``u_edge_operand_gate``
     - f + 1 of a compute slot
   * - ``g_row[r].u_shift_gate``
     - f + 2 of every slot
   * - ``u_lag.u_operand_gate``
     - f + 2 of a compute slot
   * - ``u_lag.u_product_gate``
     - f + 3 of a compute slot
   * - ``u_lag.u_accumulator_gate``
     - f + 4 of a compute slot
   * - ``u_lag.u_shadow_gate``
     - f + 5 of the clip's last slot, m + 1

Slots count only where ``bc_enable`` is high, so a gate of an idle or disabled
tile stays closed and its clock stands still. Every lag of a tile opens its
gates in the same cycles. Every gate is also open while ``scan_en`` is high.

Gates in reset
--------------

In release 1.1 a gate opens in reset only where a register behind it has a
synchronous reset, so that the reset reaches that register. The clock-gate
wrapper takes this as its parameter ``OPEN_IN_RESET``. Five of the top's 93
gates from the RTL set it: the configuration's pending gate, the image
writer's position gate, the rasterizer's clear gate and the ring's two gates,
which open in the ring reset. The other 88 gates of the top and all 133 gates
of the tile open on their enable alone, because no register behind them has a
reset. The tile gate has no register behind it at all. The tile's 16 control
registers run on the ungated clock, and the tile gate drives only the clocks
of the tile's other 132 gates.

The enable of each of these gates is low while the control registers that it
comes from hold their reset values. In the first reset cycle an enable still
holds what was decided before the reset, so a load, capture or shift that was
due in that cycle still happens at its end. The control registers take their
reset on the same edge. From the second reset cycle on these gates stay
closed, and the first slot, read-out or unit activity after the reset opens
them again. Reset cycles count as each unit sees the reset, which reaches the
second broadcast stage one cycle and the tiles two cycles after the rest of
the top. A held reset therefore clocks only the ungated registers, the
registers behind the five gates above and those behind the gates that
synthesis infers for registers with a reset.

No counter or timer was added to close the gates. A counter of reset cycles
would start from an unknown state at power-up, and it could close the gates
before the control registers had taken their reset. The enables close the
gates one cycle into the reset without one.

A register without a reset keeps its value through a reset, from the end of
the first reset cycle until its gate next opens. Of these registers only two
groups reach functional ports: the tile's shadow chain at ``sc_score`` and the
top's result register at ``res_data``. What they show is specified in
*Dresden-ALN interface*, sections Resets and Tile ports. The unload is
reset with the core and reads a shadow chain only after a capture, so no
result changes.

The rasterizer's clear writes both coverage SRAMs. Its ``clearing`` flag is
set in reset and the clear's write enable follows it, so the clear alone would
write both macros in every reset cycle. The top therefore blocks every read
and write of the coverage pair while the rasterizer clears in reset. The
signal ``cov_access = core_rst_sync | ~rast_clear`` qualifies both enables of
both macros, and the clear writes only once the reset has ended. The clear
after the reset, the rise of ``rect_ready`` after its 256 cycles and the first
rectangle accepted are unchanged. An access of the pair that was decided
before the reset still takes place in the first reset cycle, unless the clear
was already running then.

Release 1.0 differs as follows:

- Every gate opened in each reset cycle (``enable | ~rst_n``), so every gated
  register was clocked in every cycle of a held reset.
- The registers without a reset loaded in every reset cycle, in the tile as in
  a slot. The edge registers took ``bc_pixel`` and ``bc_operand``, the shift
  registers shifted, the operand and product registers loaded, each
  accumulator added its product and the shadow chain shifted toward
  ``sc_score`` with 0 entering at its tail. A capture pending from before the
  reset took the accumulators in the first reset cycle.
- The clear wrote word 0 of both coverage SRAMs in every reset cycle after the
  first.

The table lists every gate of the RTL at both levels, with the registers
that it clocks. Instances are named from ``aln_tile`` for the tile and from
``aln_top`` for the top, and a range in brackets counts one gate per index.
The gates that synthesis infers at the top (60 in top-01) take their enables
from the load conditions of their own registers, and the change leaves them
as they are.

.. list-table::
   :header-rows: 1
   :widths: 14 40 6 28 6 6

   * - module
     - instance
     - gates
     - registers behind the gate (bits)
     - reset
     - open in reset
   * - ``aln_tile``
     - ``u_tile_gate``
     - 1
     - none, it clocks the 132 gates below
     - no
     - no
   * - ``aln_tile``
     - ``u_edge_pixel_gate``
     - 1
     - ``pixel_edge`` (16)
     - no
     - no
   * - ``aln_tile``
     - ``u_edge_operand_gate``
     - 1
     - ``operand_edge`` (9)
     - no
     - no
   * - ``aln_tile``
     - ``g_row[0..1].u_shift_gate``
     - 2
     - ``image_shift`` (8H = 128)
     - no
     - no
   * - ``aln_lag``
     - ``g_row[0..1].g_lag[0..15].u_lag.u_operand_gate``
     - 32
     - ``template_operand``, ``pixel_operand`` (17)
     - no
     - no
   * - ``aln_lag``
     - ``g_row[0..1].g_lag[0..15].u_lag.u_product_gate``
     - 32
     - ``product`` (17)
     - no
     - no
   * - ``aln_lag``
     - ``g_row[0..1].g_lag[0..15].u_lag.u_accumulator_gate``
     - 32
     - ``accumulator`` (30)
     - no
     - no
   * - ``aln_lag``
     - ``g_row[0..1].g_lag[0..15].u_lag.u_shadow_gate``
     - 32
     - ``shadow_out``, one chain position (30)
     - no
     - no
   * - ``aln_ring``
     - ``u_ring.u_shift_gate``
     - 1
     - ``shift`` (56)
     - yes
     - yes
   * - ``aln_ring``
     - ``u_ring.u_holding_gate``
     - 1
     - ``holding`` (56)
     - yes
     - yes
   * - ``aln_config``
     - ``u_config.u_pending_gate``
     - 1
     - ``pending`` (56)
     - yes
     - yes
   * - ``aln_rasterizer``
     - ``u_rasterizer.u_gate_clear``
     - 1
     - ``clear_addr`` (8)
     - yes
     - yes
   * - ``aln_rasterizer``
     - ``u_rasterizer.u_gate_entry0``, ``u_gate_entry1``
     - 2
     - ``entry0``, ``entry1`` (61 each)
     - no
     - no
   * - ``aln_rasterizer``
     - ``u_rasterizer.u_gate_config``
     - 1
     - ``cov_wr_side`` (56)
     - no
     - no
   * - ``aln_rasterizer``
     - ``u_rasterizer.u_gate_decoded``
     - 1
     - ``decoded_x_first``, ``decoded_x_final``, ``decoded_y_first``,
       ``decoded_y_final`` (40)
     - no
     - no
   * - ``aln_rasterizer``
     - ``u_rasterizer.u_gate_bounds``
     - 1
     - ``x_first``, ``x_final``, ``y_first``, ``y_final`` (40)
     - no
     - no
   * - ``aln_rasterizer``
     - ``u_rasterizer.u_gate_position``
     - 1
     - ``column``, ``group`` (8)
     - no
     - no
   * - ``aln_rasterizer``
     - ``u_rasterizer.u_gate_last``
     - 1
     - ``last_addr`` (8)
     - no
     - no
   * - ``aln_rasterizer``
     - ``u_rasterizer.u_gate_stage1``
     - 1
     - ``stage1_addr``, ``stage1_forward``, ``stage1_x``, ``stage1_y`` (94)
     - no
     - no
   * - ``aln_rasterizer``
     - ``u_rasterizer.u_gate_stage2``
     - 1
     - ``stage2_addr``, ``stage2_forward``, ``stage2_add`` (153)
     - no
     - no
   * - ``aln_rasterizer``
     - ``u_rasterizer.u_gate_stage3``
     - 1
     - ``stage3_addr``, ``stage3_sum`` (136)
     - no
     - no
   * - ``aln_blur``
     - ``u_blur.u_gate_config``
     - 1
     - ``coef0`` to ``coef3`` (48)
     - no
     - no
   * - ``aln_blur``
     - ``u_blur.u_gate_index``
     - 1
     - ``read_index``, ``centre_index``, ``write_addr`` (26)
     - no
     - no
   * - ``aln_blur``
     - ``u_blur.u_gate_window``
     - 1
     - ``window`` (896)
     - no
     - no
   * - ``aln_blur``
     - ``u_blur.u_gate_operand``
     - 1
     - ``centre_operand``, ``pair_operand`` (140)
     - no
     - no
   * - ``aln_blur``
     - ``u_blur.u_gate_product``
     - 1
     - ``centre_product``, ``pair_product`` (332)
     - no
     - no
   * - ``aln_blur``
     - ``u_blur.u_gate_sum``
     - 1
     - ``tap_sum`` (92)
     - no
     - no
   * - ``aln_blur``
     - ``u_blur.u_gate_word``
     - 1
     - ``blurred_word`` (128)
     - no
     - no
   * - ``aln_blur``
     - ``u_blur.u_gate_mean``
     - 1
     - ``mean_sum`` (20)
     - no
     - no
   * - ``aln_image_writer``
     - ``u_image_writer.u_port_gate``
     - 1
     - ``wr_data``, ``beat_last`` (129)
     - no
     - no
   * - ``aln_image_writer``
     - ``u_image_writer.u_position_gate``
     - 1
     - ``column``, ``group``, ``resync`` (11)
     - yes
     - yes
   * - ``aln_feeder``
     - ``u_feeder.u_read_gate``
     - 1
     - ``tmpl_addr``, ``image_even_addr``, ``image_odd_addr``,
       ``read_offset``, ``read_odd`` (29)
     - no
     - no
   * - ``aln_feeder``
     - ``u_feeder.u_wait_gate``
     - 1
     - ``wait_offset``, ``wait_odd`` (5)
     - no
     - no
   * - ``aln_feeder``
     - ``u_feeder.u_select_gate``
     - 1
     - ``select_offset``, ``select_odd`` (5)
     - no
     - no
   * - ``aln_feeder``
     - ``u_feeder.u_mean_gate``
     - 1
     - ``mean_clip`` (8)
     - no
     - no
   * - ``aln_feeder``
     - ``u_feeder.u_image_quarter_gate``
     - 1
     - ``image_quarter``, ``row_offset`` (154)
     - no
     - no
   * - ``aln_feeder``
     - ``u_feeder.u_tmpl_quarter_gate``
     - 1
     - ``tmpl_quarter`` (32)
     - no
     - no
   * - ``aln_feeder``
     - ``u_feeder.g_tile[0..7].u_pixel_gate``
     - 8
     - ``pixel`` (16)
     - no
     - no
   * - ``aln_feeder``
     - ``u_feeder.u_operand_gate``
     - 1
     - ``bc_operand`` (9)
     - no
     - no
   * - ``aln_broadcast_stage``
     - ``g_lane[0..7].u_bc0.u_pixel_gate``, ``g_lane[0..7].u_bc1.u_pixel_gate``
     - 16
     - ``pixel_out`` (16)
     - no
     - no
   * - ``aln_broadcast_stage``
     - ``g_lane[0..7].u_bc0.u_operand_gate``,
       ``g_lane[0..7].u_bc1.u_operand_gate``
     - 16
     - ``operand_out`` (9)
     - no
     - no
   * - ``aln_sram``
     - ``u_capture_gate`` of ``u_cov_a``, ``u_cov_b``, ``u_tmpl_a``,
       ``u_tmpl_b``, ``u_img_even_a``, ``u_img_even_b``, ``u_img_odd_a``,
       ``u_img_odd_b``
     - 8
     - ``rd_data`` (128)
     - no
     - no
   * - ``aln_sram``
     - ``u_score.u_capture_gate``
     - 1
     - ``rd_data`` (32)
     - no
     - no
   * - ``aln_unload``
     - ``u_unload.u_shift_gate``
     - 1
     - ``shift_addr`` (8)
     - no
     - no
   * - ``aln_unload``
     - ``u_unload.u_select_gate``
     - 1
     - ``select_tile``, ``select_addr`` (16)
     - no
     - no
   * - ``aln_unload``
     - ``u_unload.u_write_gate``
     - 1
     - ``write_score``, ``write_addr`` (38)
     - no
     - no
   * - ``aln_unload``
     - ``u_unload.u_candidate_gate``
     - 1
     - ``candidate_score``, ``candidate_addr`` (38)
     - no
     - no
   * - ``aln_unload``
     - ``u_unload.u_best_a_gate``, ``u_unload.u_best_b_gate``
     - 2
     - ``best_a_score`` and ``best_a_addr``, ``best_b_score`` and
       ``best_b_addr`` (38 each)
     - no
     - no
   * - ``aln_peak_fit``
     - ``u_unload.u_peak_fit.u_peak_gate``
     - 1
     - ``centre``, ``dy``, ``dx`` (38)
     - no
     - no
   * - ``aln_peak_fit``
     - ``u_unload.u_peak_fit.u_neighbour_gate``
     - 1
     - ``neighbour`` (120)
     - no
     - no
   * - ``aln_peak_fit``
     - ``u_unload.u_peak_fit.u_difference_gate``
     - 1
     - ``difference``, ``curvature`` (63)
     - no
     - no
   * - ``aln_peak_fit``
     - ``u_unload.u_peak_fit.u_magnitude_gate``
     - 1
     - ``difference_size``, ``curvature_size``, ``negate``, ``zero`` (63)
     - no
     - no
   * - ``aln_divider``
     - ``u_unload.u_peak_fit.u_divider.u_data_gate``
     - 1
     - ``remainder``, ``low_bits``, ``divisor``, ``trial``, ``quotient`` (114)
     - no
     - no
   * - ``aln_peak_fit``
     - ``u_unload.u_peak_fit.u_offset_gate``
     - 1
     - ``offset_x``, ``offset_y`` (18)
     - no
     - no
   * - ``aln_peak_fit``
     - ``u_unload.u_peak_fit.u_result_gate``
     - 1
     - ``res_data`` (64)
     - no
     - no

The tile has 133 gates, none of them open in reset. The top's RTL has 93, of
which 5 open in reset and 88 on their enable alone. Bit counts are per gate,
at H = 16.

Operand isolation
-----------------

The operand registers are the multiplier inputs. Outside reset and scan shift
they load only at the end of cycle f + 2 of a compute slot of an enabled tile,
as the table above gives. The multipliers therefore hold in each row's H fill
cycles (1,024 of 5,160 cycles, 20%) and in disabled tiles, where the shift
registers, products and accumulators hold as well. In a core reset they load
at most once, at the end of the first reset cycle where that cycle is cycle
f + 2 of a compute slot. They then hold, and the first compute slot after the
reset overwrites them. In release 1.0 they loaded in every reset cycle, like
the tile's other registers.

Power targets
-------------

Standard-cell power is measured from testbench activity on the final netlists.

- Idle (clock running, no clips): at most 15% of full load. With every group
  gated by its own activity, idle power is the clock tree up to the gates, the
  ungated registers and leakage.
- Partial load (tiles 0 to 3 enabled, an 8 x H lag window): at most 65% of full
  load. If the tiles take a share f of full-load power and a disabled tile keeps
  a share r of its own, the ratio is (1 - f) + f (1 + r) / 2. With r = 0.1 the
  target needs f >= 0.35 / 0.45 = 0.78. The tiles hold 121,000 of the 140,600
  cells of the first syntheses (86%) and their multipliers switch in 79% of
  the cycles. We expect f above that.
- Held reset (core reset held with ``core_clk`` running, after the first reset
  cycles): at most 15% of full load, at TT. The SRAMs' power in a held reset
  is reported beside it. Release 1.0's figure is taken from the random
  two-state start and recorded, not judged, because in four states the SRAM
  models' unknown read data, loaded in every reset cycle, keeps most of the
  datapath unknown.
- Full load is the sustained workload run. The measured ratios are recorded in
  runs/.

Power grid and IR drop
----------------------

- Static IR drop is at most 3% per rail, 18.9 mV at 0.63 V. Tile and top drops
  add, so the limit is shared as 1.0% (6.3 mV) in the tile and 2.0% (12.6 mV) at
  the top.
- Sign-off states each drop as a share of the typical corner's 0.70 V, at which
  it takes the power. The project's own check adds the two levels' drops in mV
  and holds the sum and each share to these figures at 0.63 V.
- The tile's grid is M1 and M2 rails under M5 straps, and the M5 straps
  (0.12 um wide at a 10.8 um pitch) are its supply pins.
- The top's M8 and M9 straps cover the L but not the notch and reach the tiles'
  M5 supply pins through stacked vias. The macros are fed from the same grid.
- The measured drops are recorded in the tile and top placement runs.
- Macros are taken at their full-access power as given under Memories.


The 1.2 GHz grade
=================

Release 2.0 is a faster grade of release 1.1: ``core_clk`` at 833 ps (1.2 GHz)
at SS, 0.63 V and 100 C, with the same function, outline, pins and pin order at
both levels, the same SRAMs and eight tiles. It is implemented again from
synthesis of release 1.1's sources. Every other target of release 1.x holds.

Synthesis and cell flavours
---------------------------

- The tile is mapped for release 1.x's 943 ps and enters placement at 57.9%,
  inside its band of 57 to 59%. Mapped for 833 ps it needs 95 um2 more and
  enters at 60.2%. Layout closes 833 ps by cell flavour, sizing and buffering,
  which the placement density of 68% leaves room for.
- The top is mapped for 833 ps and enters placement at 54.0%.
- No register is added anywhere. The top's benches and clip period are those
  of release 1.1.
- The layout's repair picks each cell's flavour and size. SLVT is held to 28%
  of the cells at each level and in all. Of the tile's 32 lags, each may take
  about 108 more SLVT cells than release 1.0's 9.1% (28% of the routed tile's
  17,700 cells is 4,960, and release 1.0 had 1,510).
- With SLVT barred, the tile also closes, but by sizing: 161 um2 more of cells
  after routing, which switch in every cycle and add to the top's drop. The
  grade keeps SLVT on the worst paths' cells (grade-01).

Budgets at 833 ps
-----------------

The neighbours' delays at the block's ports do not scale with the clock, so
the top's port budgets stay in ps. The budgets that the project split from the
period are derived again.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - budget
     - 943 ps
     - 833 ps
     - derivation at 833 ps
   * - top ``scan_*`` in ``func``, outside
     - 100 ps
     - 100 ps
     - the clock-to-output and short wire of a test controller's register
       beside the block, which the clock does not shorten
   * - tile ``bc_``, ``core_rst_n``, outside
     - 470 ps
     - 415 ps
     - half the period; the top's side needs under 200 ps
   * - tile ``sc_shift``, ``sc_score``, outside
     - 600 ps
     - 525 ps
     - the top's side needs 400 ps and the tile's took 180 ps (grade-01); the
       other 253 ps are split evenly
   * - tile ``scan_*``, outside
     - 470 ps
     - 415 ps
     - as the broadcast; 660 ps on ``scan_out`` was tried and is not taken
       (grade-04); the tile's ECO stage moves the scan outputs' cells to SLVT
       instead (grade-06)
   * - crossings and reset assertion (``set_max_delay``)
     - 943 ps
     - 833 ps
     - one core period, in both modes

Inside the top, a port path then has 833 - 330 - 30 = 473 ps from the image
pins, 333 ps from the rectangle pins and 378 ps to the result pins, 30 ps less
after the port register's skew.

The tile's scan outputs meet their 415 ps with about 190 ps to spare, so the
flow leaves their two buffers in RVT. At the top, though, tile 7's chain ends
cross the die to the west edge through 508 ps of repeaters, and the flat design
missed 833 ps there by 9.4 ps (grade-05). Within the tile, the clock tree to
the chain's last register is fixed by the balance of the gated branches, and a
tighter budget changed that tree and cost the top's core-to-ring bound
(grade-04). The grade's tile ECO stage therefore moves only the cells between
each chain's last register and its port, four in all, from RVT to SLVT. An
ASAP7 cell of one flavour has the outline and pins of its twins, so no wire
moves, and the scan outputs gain 31 to 34 ps (grade-06).

Static drop
-----------

The dynamic current rises with the clock. Release 1.1's drops, 3.2 mV in the
tile and 12.2 mV at the top, would grow to about 3.6 and 13.8 mV, and the top
would exceed 2.0% (12.6 mV). The shares are therefore 0.7% (4.41 mV) in the
tile and 2.3% (14.49 mV) at the top, 3% (18.9 mV) in all. The top takes the
larger share because its upper layers carry little signal wire, while more
straps in the tile would take M5 tracks from its pins and the broadcast. The
SRAMs count at 2.83 and 1.14 mW, their full-access power at 1.06 GHz scaled to
1.2 GHz and rounded up.

With release 1.x's grid, the grade's top dropped 14.6 mV at the far east tile
(grade-02), because each tile draws 9.2 mW at 833 ps and its M5 pins were fed
only where the rail grid's M6 crosses them. The grade adds M6 straps over every
tile at a quarter of the rail pitch (2.7 um), joined to the tile's M5 pins below
and to M7 above, which took the top's drop to 11.5 mV (grade-03). The tile's own
grid and pins, the straps around the tiles and the bump map are release 1.x's.

Pins and outline
----------------

The pin placer does not give release 1.1's pins again, so the grade places and
fixes every signal pin at the floorplan from a pin plan per level, taken from
release 1.1's routed layouts and committed. Since release 2.1 the top of every
build takes its pins from the same plan, because a top that is laid out again
must keep the chip's pins. The floorplans, the grids and the
macro positions are release 1.x's. The grade's abstracts are compared with
release 1.1's for outline, pins, pin order and obstructions.


Targets and measured figures
============================

Every figure names the run that made it, by its record in runs/, where the
table of runs is kept. Figures that rest on the SRAM views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 22 24 30

   * - target
     - limit
     - figure
     - run
   * - clip period
     - 64 x (64 + H) + 40 = 5,160
     - 5,122 cycles
     - bench-01, release-02 (``workload``, RTL simulation)
   * - H
     - 12 to 16
     - 16
     - tile-01
   * - tile size
     - about 15,200 cells (estimate corrected from 26,000)
     - 15,160 cells
     - tile-01
   * - top size
     - about 17,000 cells (estimate)
     - 19,362 cells (top-01), 19,306 in release-02
     - top-01, release-02
   * - utilization
     - 58% tile, 54% top
     - 57.9% tile and 53.9% top entering placement
     - tile-02, top-02
   * - registers behind a gate
     - at least 90%
     - 99.5% tile, 95.7% top, 98.8% in all
     - release-02
   * - SLVT share
     - at most 28%
     - 9.1% tile, 8.8% top, 9.1% in all
     - release-02
   * - channels between tiles
     - at most 12 um
     - 10.8 um, 10.776 um between T0 and T1 and between T2 and T3, whose x is
       rounded down to the M5 tracks
     - top-02, floorplan check
   * - setup and hold, tile
     - 943 ps at SS, 5% derates, 30 ps setup and 8 ps hold uncertainty
     - setup +43.0 ps at SS, hold +8.2 ps at FF, sign-off's extraction
     - release-02
   * - setup and hold, top
     - as the tile
     - setup +45.0 ps at SS, hold +9.2 ps at FF, sign-off's extraction
     - release-02
   * - flat timing across the levels
     - as the tile
     - setup +42.4 ps at SS, hold +8.2 ps at FF
     - release-02
   * - IR drop, of 0.63 V
     - 1.0% tile, 2.0% top, 3% in all
     - tile 3.16 mV (0.50%), top 12.2 mV (1.94%, estimate), 15.4 mV (2.44%)
       in all; the top read 4.77% of 0.70 V on its first grid (top-04)
     - release-02
   * - idle power
     - at most 15% of full load
     - 4.7% (3.27 of 69.87 mW at TT), 4.9% from a random two-state start
     - release-02
   * - partial-load power
     - at most 65% of full load
     - 54.2% (37.90 of 69.87 mW at TT), 54.3% from a random two-state start
     - release-02


Verification
============

The reference model and this plan come before the RTL. The self-checking
top-level testbench is written from *Dresden-ALN interface* and checks every
result bit-exact against the model. Its runs are chosen with ``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - ``workload``
     - back-to-back realistic clips whose consecutive means differ, measures
       the clip period and gives the full-load activity
   * - ``idle``
     - clock running with no clips, activity for the idle ratio
   * - ``partial_load``
     - tiles 0 to 3 enabled, a peak beside a disabled tile, activity for the
       partial-load ratio
   * - ``core_reset``
     - a core reset alone in mid-window and in the middle of a clip's
       rectangles, with an access in the first cycle after it
   * - ``ring_reset``
     - a ring reset alone in mid-traffic, with ``cfg_load`` or a shift on its
       first clock
   * - ``backpressure``
     - ``res_ready`` held low over several clip periods
   * - ``config_change``
     - full load, then tiles 4 to 7, tiles 0 to 3, full load with a kernel
       change and no tile, with clips back to back. Each clip before a drop
       has its peak in the tiles that the next clip disables, so they must
       still add, capture and read out after its enable fell. The image
       sender holds the first window until four clips' rectangles are in and
       the fifth clip's are refused, so that clip 0's mean and tile enables
       wait in template buffer A while buffer B and both coverage buffers
       fill; each of clips 0 and 1 gives another result with the side data
       of a neighbouring clip. Clip 1, in buffer B, disables tiles 0 to 3
       while its window matches best in tile 1. The run checks that results
       come one feeding period apart, corrected by 2H cycles for each tile of
       difference in read-out.
   * - ``raster``
     - rectangles back to back in one word and one column, rectangles outside
       the clip and of zero area, saturation, empty clips
   * - ``realign``
     - a core reset in mid-window with the image sender going on, at beat 137
       of window 3, while the feeder reads clip 2 from the A buffers
   * - ``reset_ahead``
     - a core reset while clip 1 is correlated, clip 2 is in a template
       buffer, clip 3 in a coverage buffer and the rectangle sender inside
       clip 4, with the image sender held by ``img_ready`` at window 3. Both
       senders restart with clip 1.
   * - ``kernel``
     - kernels that do not sum to 4,096, all coefficients at 4,095 on full
       coverage
   * - ``peaks``
     - peaks on every edge of the window, ties, offsets that round away from
       zero, every score negative, and a window of one grey level (128), where
       all 256 lags tie at one positive score and lag (0,0) wins, so that a
       raised score at any one lag moves the peak

The cases are generated from the reference model into tests/cases/.

The tile has a testbench of its own. It plays generated cycle files into the
tile's ports and compares ``sc_score`` in every cycle with a cycle-exact model
that keeps each of the tile's registers and loads it only where its gate
opens or in reset. The score is compared a quarter and three quarters into
each cycle. Cycles in which the model does not yet know the score, after
a start from unknown values, are not compared. The model's captures of clips
without a reset are checked against the reference model's scores before the
files are written. Its runs:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - ``workload``
     - two realistic clips back to back, each read out during the next, gives
       the tile's full-load activity from the first slot to the last capture
   * - ``disabled``
     - an enabled clip followed by a disabled one whose compute, first and
       last flags still toggle, stray flags after it, read-outs before and
       after
   * - ``reset_compute``
     - core resets of 5, 1 and 2H + 3 cycles in compute slots, with the
       clip's slots going on across them
   * - ``reset_fill``
     - resets of 3 and 2 cycles in one row's fill slots and of 1 cycle at a
       row's first slot, with the clip going on
   * - ``reset_read_out``
     - resets in mid-read-out with a shift in the last reset cycle, right
       after a capture, on a pending capture, and of 2H + 2 cycles over a full
       chain
   * - ``back_to_back``
     - four clips back to back, two of them at operands of -255 and 255 on
       pixels of 255, idle cycles between some rows, read-outs on either side
       of the capture's cycle
   * - ``reset_stages``
     - one-cycle resets as a clip's first or last slot passes each of its
       six control stages, with a second reset where a kept first flag would
       load the accumulators, and one just before a last slot, which then
       passes the pipeline alone

Besides the testbench: a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, a
gate check, flat timing across the hierarchy, and a check of each target that
sign-off does not measure. What was run, and its figures, is recorded in runs/.

The gate check runs six of the top's runs (``workload``, ``core_reset``,
``ring_reset``, ``reset_ahead``, ``config_change`` and ``realign``) with a
watcher bound to every ICG cell and SRAM macro of the RTL. Sign-off's
testbench may not reach inside the design, so this is one of the project's
own checks. In every cycle it requires:

- each gate's test enable to equal ``scan_en``,
- each gate to be open in every reset cycle of its unit (release 1.1: only the
  five gates that open in reset, every other gate closed from the second
  reset cycle on, and no access of the coverage pair there),
- every lag of a tile to open each kind of gate in the same cycles,
- an SRAM read register's gate to open exactly in the cycle after a read that
  its wrapper took outside reset (in release 1.1 also in the first reset
  cycle),
- the ring's shift gate to open on every ring edge without ``cfg_load`` and
  its holding gate on every edge with it, and the pending configuration's gate
  to open outside reset only to take a flip of the update toggle, 2 to 5 core
  cycles after it, or right after a core reset,
- every gate but those of the two streams' input registers, which load
  whenever their port is ready, to be closed from 100 cycles after the last
  result.

In the runs without a second core reset it also counts the accesses of the
table under Memories: 256 template writes per clip, 240 and 160 image writes
per window, and 4 score reads per clip, 2 fewer on each axis flagged as an
edge.

The four-state simulation runs the testbench and judges, from the fourth edge
after each release of a reset, ``rect_ready``, ``img_ready`` and ``res_valid``
in every core cycle, ``res_data`` in every cycle with ``res_valid`` high, and
``cfg_out`` on every ring edge. These are the outputs whose value after a
reset *Dresden-ALN interface* specifies. ``scan_out`` is judged on the RTL
only. In ``func`` it shows the last flop of each scan chain, and on the final
netlists the chains end on datapath flops without a reset, which keep an
unknown value until data reaches them. The interface leaves ``scan_out``
unspecified in ``func``, so on the final netlists its unknown edges are counted
and reported, not judged.
