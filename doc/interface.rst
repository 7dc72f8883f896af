=====================
Dresden-ALN interface
=====================

Dresden-ALN takes design rectangles and image windows on two valid/ready
streams and returns one result word per clip on a third. All three run on
``core_clk``. A register ring on ``ring_clk`` carries the blur kernel and the
tile enables. The computation behind the result word is specified in
*Dresden-ALN plan*, section Arithmetic.


Transfers
=========

- A transfer happens on a rising ``core_clk`` edge at which valid and ready are
  both high.
- A sender holds valid and data stable from the cycle in which it raises valid
  until the transfer. The block does the same on the result stream.
- Ready never depends combinationally on valid. A ready output may rise or fall
  in any cycle, whether valid is high or not.
- No ready or valid output of the block is high while the logic behind it is in
  reset.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 20 7 7 50

   * - interface
     - port
     - dir
     - width
     - function
   * - clocks
     - ``core_clk``
     - in
     - 1
     - 943 ps in ``func``, 10 ns in ``shift``
   * -
     - ``ring_clk``
     - in
     - 1
     - 10 ns, asynchronous to ``core_clk``. It may be stopped outside a ring
       reset, and the holding register and the core's configuration then keep
       their values.
   * - resets
     - ``core_rst_n``
     - in
     - 1
     - asynchronous, active low, resets the ``core_clk`` domain
   * -
     - ``ring_rst_n``
     - in
     - 1
     - asynchronous, active low, resets the ``ring_clk`` domain
   * - rectangles
     - ``rect_valid``
     - in
     - 1
     - a rectangle word is offered
   * -
     - ``rect_data``
     - in
     - 64
     - rectangle word
   * -
     - ``rect_ready``
     - out
     - 1
     - a rectangle word can be taken
   * - image
     - ``img_valid``
     - in
     - 1
     - an image beat is offered
   * -
     - ``img_data``
     - in
     - 128
     - one column of 16 rows, row r in bits 8r+7:8r
   * -
     - ``img_last``
     - in
     - 1
     - marks beat 399 of a window
   * -
     - ``img_ready``
     - out
     - 1
     - a beat can be taken
   * - results
     - ``res_valid``
     - out
     - 1
     - a result word is offered
   * -
     - ``res_data``
     - out
     - 64
     - result word
   * -
     - ``res_ready``
     - in
     - 1
     - the receiver takes the result word
   * - ring
     - ``cfg_in``
     - in
     - 1
     - serial data into the ring, on ``ring_clk``
   * -
     - ``cfg_load``
     - in
     - 1
     - copy the ring into the holding register, on ``ring_clk``
   * -
     - ``cfg_out``
     - out
     - 1
     - serial data out of the ring (bit 0 of the shift register)
   * - scan
     - ``scan_en``
     - in
     - 1
     - high in ``shift``, low in ``func``
   * -
     - ``scan_in``
     - in
     - 20
     - chain inputs: [2t+1:2t] tile t (t = 0..7), [18:16] top core chains,
       [19] ring chain
   * -
     - ``scan_out``
     - out
     - 20
     - chain outputs, numbered as ``scan_in``

The timing of every port is given in *Dresden-ALN plan*, section Floorplan and
clocking (port budgets). In ``func`` the value of ``scan_out`` is not
specified.


Rectangle stream
================

A clip is a sequence of rectangle words, of which the last has bit 63 set.
Coordinates are signed 15-bit values in 1/16 pixel, relative to the clip, so
the clip spans 0 to 1,024 on each axis. A rectangle covers x0 <= x < x1 and
y0 <= y < y1.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 14:0
     - x0
     - left edge, signed
   * - 29:15
     - x1
     - right edge, signed
   * - 44:30
     - y0
     - top edge, signed
   * - 59:45
     - y1
     - bottom edge, signed
   * - 62:60
     -
     - ignored
   * - 63
     - last
     - last rectangle of the clip

- A rectangle with x1 <= x0 or y1 <= y0 is empty. An empty rectangle and a
  rectangle entirely outside the clip write nothing, but bit 63 on either still
  ends the clip.
- An empty clip is a single empty rectangle with bit 63 set. It pairs with an
  image window and gives a result like any other clip. Its template is zero, so
  every score is 0 and the result follows from the rules under Result stream
  (score 0, dx = 0, both edge flags, offsets 0).
- Rectangles of a clip are expected not to overlap. Where they do, coverage adds
  and saturates at 255, as for any two rectangles that share a pixel.
- ``rect_ready`` is low in reset, during the coverage clear of 256 cycles after
  a core reset, from the cycle after the last rectangle of a clip until that
  clip's coverage buffer is handed to the blur, and while no coverage buffer is
  free for a new clip. It is also low while the rasterizer's two-word input
  queue is full, which happens when rectangles arrive faster than their word
  updates. It is high in every other cycle. A coverage buffer is free again
  once the blur has finished with it.
- A clip takes the pending configuration in the cycle in which its first
  rectangle is accepted (see Configuration ring).


Image stream
============

A window is 400 beats. Beat n carries column n % 80 of row group n / 80 (rows
16 (n / 80) to 16 (n / 80) + 15), with row r of the group in ``img_data`` bits
8r+7:8r. ``img_last`` is high on beat 399 and low on every other beat.

The image writer counts accepted beats from 0 and realigns on ``img_last``:

- A window is complete when its beat 399 carries ``img_last``.
- If ``img_last`` comes on a beat that the writer counts as other than 399, the
  window in progress is discarded up to and including that beat, and the next
  beat counts as 0.
- If beat 399 comes without ``img_last``, the window in progress is discarded,
  and the writer drops every further beat up to and including the next
  ``img_last``. The beat after it counts as 0.
- Dropped beats are accepted like others and have no further effect.
- After a core reset the writer counts from 0. A sender that restarts at a
  window boundary after the reset loses nothing.

``img_ready`` is low in reset, for the two cycles after every accepted beat
with ``img_last``, and while no image set is free. It is high in every other
cycle. A set is free again once the feeder has finished its clip's
correlation.

Clip k and window k (the k-th rectangle clip and the k-th complete window since
the last core reset) are paired. Rectangles and windows may arrive in any order
relative to each other.

Neither stream carries a clip number, and a core reset discards every clip and
window that has not given a result. After a core reset both senders must
therefore restart with the same clip, the rectangle sender from its first
rectangle and the image sender from beat 0 of its window. Normally this is the
oldest clip whose result was not taken. A sender that restarts with any other
clip pairs every later template with the wrong window, and the block cannot
detect it.


Result stream
=============

One result word is offered per clip, in clip order.

.. list-table::
   :header-rows: 1
   :widths: 12 15 73

   * - bits
     - field
     - meaning
   * - 29:0
     - score
     - peak score, signed
   * - 33:30
     - dx
     - horizontal lag of the peak, 0..H-1
   * - 37:34
     - dy
     - vertical lag of the peak, 0..15
   * - 46:38
     - qx
     - horizontal subpixel offset, signed, in 1/256 pixel, -128..128
   * - 55:47
     - qy
     - vertical subpixel offset, signed, in 1/256 pixel, -128..128
   * - 56
     - edge_x
     - a horizontal neighbour of the peak lies outside the enabled lag window
   * - 57
     - edge_y
     - a vertical neighbour of the peak lies outside the enabled lag window
   * - 63:58
     - seq
     - clip sequence number modulo 64, 0 for the first result after a core reset

Peak and flags:

- The enabled lag window is every (dx, dy) with dx in 0..H-1 and dy in a tile
  that the clip's configuration enables (tile t holds dy = 2t and 2t + 1).
- The peak is the largest score in the enabled window. Ties go to the lowest
  dy, then to the lowest dx.
- edge_x is set when dx = 0 or dx = H - 1. edge_y is set when dy = 0, dy = 15,
  or the vertical neighbour lies in a disabled tile.
- With no tile enabled the result is score 0, dx = 0, dy = 0, both flags set,
  and offsets 0.

Offsets, with s0 the peak score and s(-1), s(+1) its neighbours on one axis:

- q = round(256 (s(-1) - s(+1)) / (2 (s(-1) - 2 s0 + s(+1)))), rounded to
  nearest with ties away from zero.
- In integers, with num = 256 (s(-1) - s(+1)) and
  den = 2 (s(-1) - 2 s0 + s(+1)),
  ``q = sign(num) sign(den) floor((2 |num| + |den|) / (2 |den|))``.
- q = 0 when den = 0 or when the axis is flagged.

``res_valid`` stays high and ``res_data`` stable until the result is taken.

``res_data`` comes from a register without a reset, which loads only a result.
While ``res_valid`` is low it holds the last result loaded, and after power-up
it is not specified until the first result. What it shows in and after a core
reset is given under Resets.


Configuration ring
==================

The ring is a 56-bit shift register on ``ring_clk`` with a holding register
behind it.

- On a ``ring_clk`` edge with ``cfg_load`` low the ring shifts toward bit 0:
  shift = {``cfg_in``, shift[55:1]}. ``cfg_out`` shows shift[0].
- A sender therefore sends bit 0 first and bit 55 last. Six aligners can be
  chained ``cfg_out`` to ``cfg_in``, and the first 56 bits sent then end in the
  last aligner of the chain.
- On a ``ring_clk`` edge with ``cfg_load`` high the holding register takes the
  shift register, the shift register holds (``cfg_in`` is not sampled), and the
  update toggle flips.
- Consecutive ``cfg_load`` pulses must be at least 4 ring cycles apart. A
  pulse on a ring edge in reset, the two edges after ``ring_rst_n`` rises
  included, is ignored and does not count.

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
     - centre tap c0, unsigned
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

The default word is 56'hff0120e03e864c, whose bit 0 is 0. The ring accepts any
coefficients, including kernels that do not sum to 4,096.

How a configuration reaches a clip:

- The toggle crosses to the core domain. On a change the core copies the
  holding register into its pending configuration. The pending configuration
  changes on the 3rd or the 4th ``core_clk`` rising edge after the ``ring_clk``
  edge that sampled ``cfg_load`` high.
- A clip takes the pending configuration when its first rectangle is accepted,
  and keeps that copy (coefficients and tile enables) through every stage.


Resets
======

The two resets are independent. Each is asynchronous at the pin and used
synchronously inside, so a domain is in reset from the first rising edge of its
clock after the pin falls, the first reset edge. The cycle that ends on it is
the first reset cycle. Outputs take their reset values on that edge, and a
rectangle or image beat transferred on it is lost with the rest of the traffic
in flight.
The reset is released inside the block on the second rising edge after the pin
rises. The first clock after reset is the next rising edge, normally the third
after the pin rises, or one later when the pin rises close to an edge.

Core reset alone (``core_rst_n`` low, ring running):

- Every clip in flight ends. Results not yet taken are lost, including one that
  is being offered. No result is offered for a clip that was in flight.
- The sequence number of the next result is 0.
- The rasterizer clears both coverage buffers in 256 cycles from the first
  clock after reset. ``rect_ready`` rises after the 256th clock after reset,
  so the earliest rectangle transfer is on the 257th. The next rectangle
  accepted starts a new clip.
- ``img_ready`` rises after the first clock after reset. The earliest image
  transfer is on the second.
- The image writer counts from beat 0 and realigns as specified under Image
  stream.
- Both senders restart with the same clip, as specified under Image stream.
- The pending configuration is set to the defaults and then, right after the
  reset, copied from the ring's holding register, so the core takes whatever
  the ring holds. The ring, ``cfg_out`` and a shift in progress are not
  affected.
- A tile's shadow chain holds through the reset (see Tile ports). The unload
  is reset with the core and reads a chain only after a capture, so no result
  changes.

In a core reset and after it the outputs show the following in every cycle,
whether a valid is high or not:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - output
     - in reset
     - after reset
   * - ``rect_ready``
     - low from the first reset edge
     - low through the coverage clear, rises after the 256th clock after
       reset, then as under Rectangle stream
   * - ``img_ready``
     - low from the first reset edge
     - rises after the first clock after reset, then as under Image stream
   * - ``res_valid``
     - low from the first reset edge
     - low until the first result after the reset
   * - ``res_data``
     - holds, but loads on the first reset edge a result that was waiting in
       the peak fit, where ``res_valid`` is low or ``res_ready`` high in the
       first reset cycle
     - holds what it held at the end of the first reset cycle until the
       first result after the reset, which it shows with ``res_valid``
   * - ``cfg_out``
     - not affected by a core reset
     - not affected by a core reset
   * - ``scan_out``
     - not specified in ``func``
     - not specified in ``func``

While ``res_valid`` is low after a reset of any length, ``res_data`` therefore
shows the last result loaded before the reset, or one that was waiting and
loaded on the first reset edge. That result is not offered.

Release 1.0 differs only in ``res_data``. Its register loaded in every reset
cycle. From the second reset edge on it showed sequence number 0 (the
sequence counter is reset) and both edge flags clear. Score, dx and dy came
through the unload's and the peak fit's registers, which loaded in reset as
well, and read 0 from the eighth reset edge on. A shorter reset left other
values in them. qx came from the score buffer's read register, which took the
macro's output without an access. qx and qy were not specified. After the
reset the word held what the last reset edge had loaded, until the first
result.

Ring reset alone (``ring_rst_n`` low, core running):

- The shift and holding registers return to the defaults and ``cfg_out`` shows
  0 (bit 0 of the default word). ``cfg_in`` and ``cfg_load`` are ignored while
  the reset is asserted. A shift in progress is lost.
- On the first ring clock after reset the toggle flips once, so the core copies
  the defaults into its pending configuration. That edge also shifts or loads
  as usual.
- A clip whose first rectangle is accepted from the first ring reset edge up to
  the 3rd ``core_clk`` edge after the first ring clock after the reset takes
  either its previous configuration or the defaults.
- Clips in flight keep their own configuration. Core traffic goes on without a
  pause.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``cfg_load`` while clips are in flight
     - Clips already started keep their copy. A clip whose first rectangle is
       accepted on the 2nd ``core_clk`` edge after the loading ``ring_clk``
       edge or earlier takes the old configuration, and one accepted on the 4th
       or later takes the new one. On the 3rd edge the order is free.
   * - two ``cfg_load`` pulses between the first rectangles of two clips
     - The later clip takes the configuration of the second pulse.
   * - ``cfg_load`` pulses less than 4 ring cycles apart
     - Not allowed. The testbench never sends them.
   * - ``res_ready`` held low
     - The result is held with ``res_valid`` high. No result is lost and
       results leave in clip order. The feeder stops starting clips, and once
       the buffers behind it are full, ``img_ready`` and ``rect_ready`` go low.
       Every stage resumes when the result is taken.
   * - core reset in mid-window
     - Beats of the broken window are not stored. A sender that restarts at a
       window boundary loses nothing. A sender that goes on out of step has its
       beats dropped up to and including the next ``img_last``.
   * - core reset while the rectangle stream is clips ahead of the image
       stream
     - Every clip and window without a result is lost on both streams. Both
       senders restart with the same clip, and its result is the first after
       the reset, with sequence number 0.
   * - core reset while a result is offered
     - ``res_valid`` falls on the first ``core_clk`` edge after ``core_rst_n``
       falls. The result is lost, unless ``res_ready`` is high on that edge:
       then the result is transferred and counts as taken. ``res_data`` keeps
       that result until the first result after the reset, unless a result
       waiting behind it loads on the first reset edge (see Resets).
   * - ring reset with ``cfg_load`` high on its first clock
     - The toggle flips once. The holding register takes the shift register,
       which holds the defaults, and the core takes the defaults.
   * - ring reset and core reset together
     - Both domains start from their defaults, and the core takes the defaults
       from the ring. The order in which the two resets end is free.
   * - an access in the first cycle after a core reset
     - Nothing is accepted until the ready is seen high (the 2nd clock for an
       image beat, the 257th for a rectangle). A rectangle word held from that
       cycle is the first one accepted after the clear, and an image beat held
       from it is beat 0 of a window. ``res_ready`` has no effect while
       ``res_valid`` is low.
   * - an access on the first ring clock after a ring reset
     - ``cfg_in`` is shifted in, or with ``cfg_load`` high the defaults are
       loaded, and the toggle flips once in either case.
   * - rectangles and image windows of the same clip
     - The order of arrival between the two streams is free.
   * - two rectangle updates to the same coverage word back to back
     - Both contributions add, with saturation at 255.


Tile ports
==========

The correlation tile ``aln_tile`` is hardened and placed eight times. Tile t
holds the vertical lags dy = 2t (lag row 0) and dy = 2t + 1 (lag row 1), each
with H horizontal lags. All its ports are on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset, already synchronized, used synchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 2
     - inputs of the tile's two chains (top ``scan_in[2t+1:2t]``)
   * - ``scan_out``
     - out
     - 2
     - outputs of the tile's two chains (top ``scan_out[2t+1:2t]``)
   * - ``bc_enable``
     - in
     - 1
     - a slot (fill or compute) of a clip in which this tile is enabled
   * - ``bc_compute``
     - in
     - 1
     - the slot is a compute slot
   * - ``bc_first``
     - in
     - 1
     - first compute slot of the clip (x = 0, y = 0)
   * - ``bc_last``
     - in
     - 1
     - last compute slot of the clip (x = 63, y = 63)
   * - ``bc_operand``
     - in
     - 9
     - T'(x, y), signed, valid in compute slots
   * - ``bc_pixel``
     - in
     - 16
     - image column x', row y + 2t in bits 7:0 and row y + 2t + 1 in bits 15:8
   * - ``sc_shift``
     - in
     - 1
     - advance the shadow chain by one score
   * - ``sc_score``
     - out
     - 30
     - head of the shadow chain, signed, from a register

Slots:

- Template row y has 64 + H slots, x' = 0..63 + H, one a cycle. The first H are
  fill slots, and slot x' = H + x is the compute slot of T'(x, y).
- In a compute slot lag dx multiplies T'(x, y) by the pixel of image column
  x + dx, which entered the lag row's shift register H - dx slots earlier.
  Column 63 + H is shifted in but never multiplied.
- The controls of a slot (``bc_enable``, ``bc_compute``, ``bc_first``,
  ``bc_last``) are on the pins one cycle before its data (``bc_operand``,
  ``bc_pixel``). ``bc_compute``, ``bc_first`` and ``bc_last`` are only
  meaningful with ``bc_enable``. Every ``bc_`` input is registered at the
  tile's edge.
- ``bc_enable`` belongs to the slot. A tile whose enable falls with the first
  slot of the next clip still finishes the previous one, so its last products,
  the capture and the read-out take place as in the table below.

With the controls of a slot on the pins in cycle f:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - action
   * - f
     - controls on the pins
   * - f + 1
     - edge control registers hold the controls, data on the pins
   * - f + 2
     - edge data registers hold the slot, the shift register and the operand
       registers load at the end of the cycle
   * - f + 3
     - operand registers hold the slot, the product registers load at the end
   * - f + 4
     - product registers hold the slot, the accumulators load (first slot) or
       add at the end
   * - f + 5
     - for the last slot of a clip, the shadow chain captures the accumulators
       at the end
   * - f + 6
     - the shadow chain holds the clip

Read-out:

- Chain position k holds score k = r H + dx, for dy = 2t + r (r = 0, 1) and
  dx = 0..H-1.
- With ``sc_shift`` high on the pin in cycles n to n + 2H - 1, ``sc_score``
  carries score k in cycle n + 1 + k. Score 0 is on ``sc_score`` from the
  capture on. The chain shifts at the end of cycles n + 1 to n + 2H.
- ``sc_shift`` must be low on the pin in cycle f + 4 of a clip's last slot. A
  capture and a shift on one edge keep the capture.
- The chain takes 0 at its tail on every shift, so once a clip's 2H scores
  have been read out, ``sc_score`` is 0 until the next capture.

Core reset:

- The shadow chain does not shift in reset. In the first reset cycle, the
  first in which ``core_rst_n`` is low at the tile, it still captures or shifts
  where that was decided before the reset, as the table below gives. From the
  second reset cycle on it holds.
- After a reset of any length ``sc_score`` therefore shows what position 0 held
  after the first reset cycle, and the other positions keep their scores,
  until the next capture or shift. A read-out broken by a reset goes on from
  that position when ``sc_shift`` returns.
- ``sc_shift`` is registered with a reset, so a shift on the pin in any reset
  cycle is lost. The control registers are 0 after the reset, and no capture
  follows from a slot that began before it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - before the reset
     - chain at the end of the first reset cycle
   * - capture pending (the first reset cycle is cycle f + 5 of a last slot)
     - takes the accumulators
   * - otherwise ``sc_shift`` high on the pin in the cycle before the reset
     - shifts once toward ``sc_score``, 0 enters at its tail
   * - neither
     - holds

Release 1.0 shifted the chain at the end of every reset cycle as with
``sc_shift``, with 0 entering at its tail, after a capture still pending in the
first reset cycle. After a reset of R cycles without such a capture, position k
held what position k + R held before it, and 0 where k + R was 2H or more. A
reset of 2H cycles or more left every position at 0.
