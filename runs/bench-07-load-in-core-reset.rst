bench-07: a ring load whose toggle reaches the core on the last reset edge
=========================================================================

In every release up to 2.0, a ring load whose update toggle left the core's
two-stage synchronizer on the last edge of a core reset was lost. In reset,
``u_config.toggle_seen`` loaded the inverse of the synchronized toggle, so
that ``update`` was high on the first clock after reset. When the toggle
changed on the last reset edge, ``toggle_seen`` took the inverse of the old
toggle, which is the new one, ``update`` stayed low, and the pending
configuration kept the defaults from the reset. Every later clip ran on the
defaults until the next load, while the holding register kept the loaded word.
The window is one core period per load. Commit ``c8b8a4d`` lets
``toggle_seen`` follow the synchronizer in reset and adds a flag that the reset
sets (``after_reset``), which forces the copy on the first clock after reset.

The case
--------

The top's testbench gained an action (``CORE_RESET_LOAD``) that the last
segment of the ``core_reset`` case runs before its clip 5:

1. Wait until results 3 and 4 are taken, then pull ``core_rst_n`` low a
   quarter period after a core edge. Both senders and the results restart with
   clip 5.
2. Measure the core period from the edges that the bench sees, and start the
   shift from the falling ring edge for which the loading edge R, 57.5 ring
   periods later, falls between 40% and 60% of a core period.
3. Shift in 56'h01000000000fff (tile 0 alone, coef0 = 4095, the other
   coefficients 0) and raise ``cfg_load`` for R.
4. Raise ``core_rst_n`` half a period after n, the last core edge before R.
   Edges n + 1 and n + 2 are then reset edges, the toggle leaves the
   synchronizer on n + 2, and n + 3 is the first clock after reset.
5. After the coverage clear, send one clip of 33 rectangles and its window.

An uncommitted probe of ``u_config`` confirmed, in RTL simulation at 943 and
833 ps (and at 750, 900 and 1,100 ps), that the synchronized toggle changes on
the last reset edge and that the pending word is the loaded one after the
first clock. R fell 0.43 of a period after n at 943 ps and 0.40 at 833 ps.

.. list-table:: Clip 5's result
   :header-rows: 1
   :widths: 30 30 40

   * - configuration
     - result word
     - score, lag
   * - the loaded word (expected)
     - ``030000003feccd95``
     - -1,258,091 at (0, 0), both edge flags
   * - the defaults
     - ``00290429c0905395``
     - 9,458,581 at (7, 10)
   * - the word held before the reset
     - 
     - 9,192,852 at (7, 10)

Results
-------

Before the mend (``rtl/aln_config.sv`` of ``c8b8a4d^`` in a scratch copy),
sign-off's bench passed every case but ``core_reset``, the same way for
release 1.0's sources and the ECO copy, at 943 ps and at 833 ps::

    BENCH FAIL core_reset: result 5: expected 030000003feccd95 (score -1258091 lag (0,0) q (0,0) edges 11 seq 0),
    got 00290429c0905395 (score 9458581 lag (7,10) q (16,82) edges 00 seq 0) at cycle 31434

After the mend:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - run
     - verdict
     - simulated time of the twelve runs
   * - ``signoff/aln_top.toml``, lock, design, bench
     - PASS (16 of 16)
     - 290 to 298 us
   * - ``signoff/aln_top_eco1.toml``, the same
     - PASS (16 of 16)
     - 291 to 299 us
   * - ``signoff/aln_top_1200.toml``, the same (833 ps)
     - PASS (16 of 16)
     - 259 to 268 us
   * - gate check, release 1.0's and the ECO copy's sources
     - PASS, 0 errors
     - 
   * - ``signoff/aln_top_1200.toml``, gatesim on the grade's routed netlist
     - PASS (24 of 24)
     - 

The case adds about 3% to the bench's simulated time. The wall times of these
runs (18 to 22 s) were taken with other jobs on the machine and are not
comparable with earlier records. Coverage stayed at 100% of lines and
branches, and the default draw of mutants caught 27 of 30 (control 15 of 20)
with and without the case.

Mutant 10 of the default draw, ``after_reset`` stuck at 1, survived that
bench. It makes the core copy the holding register on every clock, which a
port shows only for a clip whose first rectangle is accepted on the 1st or
2nd core edge after a loading ring edge, and no case started a clip that close
to a load.

A second case for mutant 10
---------------------------

A further action (``LOAD_AT_START``) runs before clip 6 of the same segment.
The bench waits until every earlier result is taken, so that the rasterizer
is idle, shifts in the word held before the reset (tile enables ``f7``) and
places its loading edge R between 40% and 60% of a core period as above. Half
a period before E1, the first core edge after R, it raises ``rect_valid`` with
clip 6's first rectangle, and it fails the run unless that rectangle is taken
on E1. By *Dresden-ALN interface*, section Requests that meet, clip 6 must
take the old word (tile 0 alone) and clip 7 the new one. R fell 0.52 of a
period after the last core edge before it at 943 ps and 0.40 at 833 ps, and E1
came 457 and 499 ps after R. An uncommitted RTL probe showed the clip copying
its configuration on E2 and the pending register taking the new word on E3.

.. list-table:: Clip 6's result
   :header-rows: 1
   :widths: 30 30 40

   * - configuration
     - score
     - lag, offsets, edge flags
   * - the old word (expected)
     - 1,298,977
     - (9, 1), (-72, 0), 01
   * - the new word
     - 7,890,151
     - (9, 10), (-91, 32), 00

With ``after_reset`` tied to 1 in a scratch copy, the bench failed only
``core_reset``, the same way for release 1.0's sources, the ECO copy and the
grade::

    BENCH FAIL core_reset: result 6: expected 06006e064013d221 (score 1298977 lag (9,1) q (-72,0) edges 01 seq 1),
    got 0410696a407864e7 (score 7890151 lag (9,10) q (-91,32) edges 00 seq 1) at cycle 39804

On the design the three benches (lock, design, bench) and both gate checks
passed, and the twelve runs simulated 311 us at 943 ps and 280 us at 833 ps.
Sign-off's mutants then caught 28 of 30 of the default draw (mutant 10 by
``core_reset``) and 15 of 20 of the control draw, with 100% line and branch
coverage. Left: 9 and 29 of the default draw and 93, 95, 103, 105 and 106 of
the control draw.

Neither case was run in sign-off's gate-level simulation here, except the
first on the grade (above). At 833 ps ring edges drift by only 0.005 of a core
period each, so the search for R stops at the first edge inside the window,
0.40 of a period, at its edge.
