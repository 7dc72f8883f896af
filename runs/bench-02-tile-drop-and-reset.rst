bench-02: tiles dropped behind a busy clip, and a reset with the streams apart
============================================================================

A second reading of the plan raised two cases (R14 and R15 in *Dresden-ALN
design review*). We turned each into a testbench run and ran both on the RTL
as frozen, with no change to the RTL. Every run was made with
``signoff run --only design,bench,coverage`` on the top and ``--only
design,bench`` on the tile, at commit a43fe72's sources.

``config_change`` now has no rectangle or image stalls, so the feeder goes
from each clip straight into the next. Clip 0 (all tiles, peak at lag (8,11))
is followed by clip 1 (tiles 0 to 3, peak (5,4)), then clip 2 (tiles 4 to 7,
peak (10,12)), clip 3 (all tiles, a new kernel, peak (7,6)) and clip 4 (no
tile). The generator refuses the case unless losing the dropped tiles' scores,
left at zero or at an older clip's values, changes the earlier clip's result.
The testbench prints the spacing of the results and fails above one feeding
period plus 40 cycles, corrected by 2H cycles for each tile of difference in
read-out::

    result 1: 4994 cycles after result 0, limit 5032
    result 2: 5122 cycles after result 1, limit 5160
    result 3: 5250 cycles after result 2, limit 5288
    result 4: 4866 cycles after result 3, limit 4904
    BENCH PASS

``reset_ahead`` resets the core while clip 1 is correlated and the rectangle
sender is halfway through clip 4, with the image sender held by ``img_ready``
at window 3. Both senders restart with clip 1, and clips 1 to 4 come back
bit-exact with sequence numbers 0 to 3::

    core reset at cycle 10660 after 1 results taken, rectangle 120 (clip 4),
    image beat 1200 (window 3 beat 0), refused for 1978 cycles
    BENCH PASS

Each new check was seen to fail on a bad input, in scratch copies that were
not kept:

.. list-table::
   :header-rows: 1

   * - bad input
     - outcome
   * - whole-tile gate on the tile's own slot enable alone
       (``enable_edge | shift_load``)
     - ``config_change`` fails at result 0 (lag (8,4) for (8,11)), and
       results 1 to 3 are wrong as well
   * - image stall of 94% in ``config_change``
     - fails, result 1 came 6,345 cycles after result 0, above 5,032
   * - image sender restarting one window after the rectangle sender
     - ``reset_ahead`` fails at result 1 (lag (1,10) for (9,3))
   * - reset moment that the streams never reach
     - ``reset_ahead`` fails with an extra result
   * - generator: a peak outside the dropped tiles, empty clips, equal clips
     - generation stops with the matching message

.. list-table::
   :header-rows: 1

   * - figure
     - before (eleven runs)
     - after (twelve runs)
   * - runs passing bit-exact, top and tile
     - 11 and 11
     - 12 and 12
   * - lines and branches covered
     - 100% and 100%
     - 100% and 100%
   * - simulation time of all runs (top)
     - 29.1 s
     - 32.6 s
   * - mutants caught at the top (all, control)
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20

The testbench holds twelve runs, which is the most that sign-off takes, so a
further case has to join an existing run. ``core_reset`` still restarts both
senders with clip 3 while clip 2 is the oldest without a result. That keeps to
the rule (the same clip for both), though not to its usual choice.
