bench-06: tests for the top's surviving mutants in sign-off's testbench
=========================================================================

After bench-05, 16 of the 50 survivors of the top's draws (default and seeds 1
to 3, both releases) had no test. This run adds what the specification asks
for and the twelve runs did not yet hold, to sign-off's own testbench, and
then draws seeds 1 to 3 again. The tile's testbench, cases and RTL did not
change, so the tile's draws (30 / 20 of 30 / 20 in every draw of bench-05)
were not run again.

What changed
------------

``config_change`` (commit ``3957f56``):

- The image sender holds its first window until the rectangles of four
  clips are in and the fifth clip's rectangles are refused for 16 cycles
  (plan word 15). Two coverage and two template buffers then each hold a clip,
  so clip 0's template mean and tile enables wait in template buffer A while
  the blur fills buffer B and waits for A to come free. The run printed
  ``first window offered at cycle 6441, after 0 results taken, rectangle 107
  (clip 4)``.
- Clips 1 and 2 swap places (tiles 4 to 7, then 0 to 3), and clip 1, in
  buffer B, disables tiles 0 to 3 while its window matches best at lag
  (6, 3), in tile 1.
- The generator checks that clip 0's result changes with clip 1's mean, alone
  or with the enables of clip 1 or 2, and with clip 1's enables alone; that
  clip 1's result changes with the enables of clip 0 or 2; and that enabling
  the tile that holds clip 1's best lag changes its result.

``peaks`` (commit ``01a3a0f``): a seventh clip, whose template's operand sums
to 1,858, on a window of one grey level (128). Every one of the 256 lags then
scores 237,824, and the result is lag (0, 0) with both edge flags. A change
that raises any one lag's score moves the peak, and with grey 128 a pixel bit
held at 1 raises it.

The case generator and the ECO's test patch changed with them; the patch was
rebased on the new bench without changing what it adds.

Both changes are seen at the ports, so both run wherever sign-off runs the
testbench: the RTL, the mutant models and the gate-level runs on the
synthesized and the final netlists (sign-off's ``gatesim``, all twelve runs
on each). The gate check of bench-05 runs on the RTL only, for the reason
given there.

The twelve runs took 33.9 s together on an idle machine (sign-off's
``rtl_simulation_s``, ``signoff run --only bench`` at ``01a3a0f``), against
40 s; 35.0 and 38.4 s on the loaded machine.

Replays
-------

With bench-05's harness, each survivor was replayed on sign-off's mutated
model of its draw with the new benches (commit ``dab92ee``), in the gate
check's runs and order. The survivors that the new runs catch, each in
``config_change`` or ``peaks``, first line of the failure:

- release 1.0 seed 1 105 and release 1.1 seed 1 103 (``u_blur.done``
  inverted in the logic of ``side_a``): ``result 0: expected ... score
  9967000 lag (8,5) q (119,29) ..., got ... score 5490598 lag (8,5) q
  (116,30)``
- seed 3 2, both releases (bit 9 of ``side_b``, tile 1's enable, held at 1):
  ``result 1: expected ... score 2898787 lag (7,8) ..., got ... score
  10637886 lag (6,3)``
- seed 2 31, both releases (bit 6 of one lag's pixel operand held at 1):
  ``result 6: expected ... score 237824 lag (0,0) ..., got ... score 356736
  lag (2,12)``

Every survivor that the gate check caught in bench-05 was caught again with
the new benches (release 1.0 seed 1 103, 1.1 seed 1 101 and seed 3 5 now by
``score reads 20, expected 14`` and ``15, expected 14`` in ``config_change``).
Without a mutant the harness passed every run.

Draws after the tests
---------------------

``signoff run CONFIG --only mutants --seed N`` with the new benches, on the
top of both releases, each with its own ``--out``: seeds 1 and 2 in a
checkout of ``dab92ee`` (22:00 to 23:01), seed 3 from 21:00 to 21:16 in the
working checkout that became ``dab92ee``, whose RTL, benches, cases and
design descriptions it already held. Seeds 1 and 2 had also been drawn from
20:25 on benches that differed from ``dab92ee`` only by the common part not
yet shared, with the same figures. Seed 3's figures before the new tests are
those of bench-05. The default draws are those of the release run
(release-04).

.. list-table:: Caught of 30 / 20, all / control, at the top; in brackets the
   figure before the new tests (bench-05)
   :header-rows: 1

   * - draw
     - release 1.0
     - release 1.1
   * - default
     - 28 / 15 (28 / 15); left 9, 29, 93, 95, 103, 105, 106
     - 29 / 18 (29 / 18); left 9, 93, 95
   * - seed 1
     - 25 / 17 (25 / 16); left 2, 6, 7, 18, 19, 95, 102, 103
     - 27 / 18 (27 / 17); left 6, 7, 18, 95, 101
   * - seed 2
     - 29 / 17 (28 / 17); left 10, 91, 105, 108
     - 30 / 17 (29 / 17); left 91, 105, 108
   * - seed 3
     - 24 / 17 (23 / 17); left 0, 5, 6, 8, 14, 16, 90, 92, 93
     - 25 / 20 (24 / 20); left 0, 5, 6, 8, 14

Of those left, the gate check catches all but the ten below. Sign-off's
figures for release 1.0's seed 1 (83.3% of all), and for seed 3 (80% and
83.3%), still lie under its 85% bar, which binds on the default draw only.

Survivors left
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - mutants
     - change
     - why no run catches it
   * - 1.1 default 9
     - ``rast_clear`` held at 1 in ``cov_access``, so a coverage access
       decided before a reset does not happen in its first cycle
     - changes an access that the plan allows in the first reset cycle, but
       neither the ports nor the macro pins show which access was decided
       before the reset (bench-05)
   * - 1.0 seed 1 6
     - ``accumulate_first`` of tile 6 keeps its value on the first reset edge
     - in release 1.0 the accumulators load in reset, and the first slot after
       the reset overwrites them before any capture; no port, gate enable or
       access changes (bench-05)
   * - seed 1 18 (both releases)
     - bit 5 of one lag's score held at 0 (tile 7, row 1, lag 10: dx 10,
       dy 15)
     - lowers one score, which a port shows only where that lag is the peak
       (its score is a port field) or beside it; the one-grey window shows
       only raised scores. The top's twelve runs hold 49 clips within the
       40 s, against 256 lags. The tile's testbench compares every lag's
       score in every cycle and catches such changes in all of the tile's
       draws.
   * - seed 3 8 (both releases)
     - the clock of one lag's accumulator gate inverted (tile 2, row 1,
       lag 2: dx 2, dy 5)
     - moves that lag's accumulation by half a cycle, which changes its score
       by one product at most; as for seed 1 18, a port shows it only at or
       beside the peak, and the one-grey clip did not show it
   * - seed 3 0 (both releases)
     - bit 5 of the blur's scaled value held at 1 in the test against 255
     - changes no value: a value below 256 with bit 5 set stays below 256, so
       the saturation is the same (bench-05)
   * - seed 3 6 (both releases)
     - bit 1 of the feeder's row offset inverted in its wait stage
     - changes no result: it swaps rows 0 and 2, and 1 and 3, of every four
       of the template together with the image rows that they meet, and
       every lag adds the same products in another order (bench-05)

Other bench changes
-------------------

``tb/aln_bench_common.svh`` (commit ``dab92ee``) holds what the top's
testbench and the held-reset bench of the power check had each written out:
the case files' layout, the ring clock's timing, the ports of ``aln_top``
with its instance ``dut``, the case arrays and both clocks. On release 1.1's
layouts the held-reset run gave the same power to the last digit as in
release-03 (30.6148 mW in four states and 30.6149 mW from a random start,
standard cells and SRAMs together, no SRAM access in the window), and the
four-state reset and gate checks passed. ``duplicates`` still pairs the two
benches' port checks by shape (13 lines, alike but with other messages and
conditions).
