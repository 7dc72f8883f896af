bench-05: a gate check for the top's surviving mutants
======================================================

Sign-off's mutant check drew survivors at the top in every draw, and most of
them change nothing but a clock-gate enable or an SRAM access, which the
top's testbench cannot see at the ports. The plan specifies both gate by gate
and memory by memory, so we now check them in every cycle. The checks live
in ``tb/aln_gate_check.sv`` and run as the project's own gate check
(``make gate-check``, ``signoff/gate_check.sh``), described in *Dresden-ALN
plan*, section Verification. CI runs it on both releases.

Why an own check
----------------

The checks must watch cells inside the design, through a watcher bound to
every ICG cell and SRAM macro. Sign-off's design check refuses a testbench
that reaches inside the design (bench-03), so they cannot be added to the
top's twelve runs. We tried them as a second testbench of the same top
(``[[extra_bench]]``), which sign-off accepts for coverage and mutants but not
at a release. Its build with 1,157 bound watchers took 18 minutes for the
coverage model alone on the loaded machine, against under a minute for the
testbench proper, and our own builds of sign-off's mutant model with the
watchers took over 30 minutes. That does not fit
CI's 20 minutes, so the configuration was not kept, and sign-off's testbench
and its figures are unchanged. Under the simulator the gate check takes 3 to
22 s a run, about 70 s for its six runs.

The gate check runs on the RTL only. Sign-off's gate-level simulation writes
the gate cells out as logic, and on the top's final netlist the tiles are
hard blocks, so 1,064 of the 1,157 gates are not in it. The check was not run
on any netlist.

It was seen to fail on bad inputs: without ``tb/aln_gate_check.sv`` in the
source root (``gate_check: FAIL: missing or empty ...``, exit 2), and on every
mutant listed as caught below.

Replaying the survivors
-----------------------

Each survivor of each draw was replayed in the gate check on sign-off's own
mutated model of that draw (``mutants/mutated.v`` with
``+signoff_mutant=N``), with the runs in the gate check's order until one
failed. The draws were those of run release-03 (default) and of
``signoff run CONFIG --only mutants --seed N`` on the same build (commit
``d453006``) for seeds 1, 2 and 3, at both levels and for both releases.
Seed 3 was drawn at 17:55 to 18:15, after the gate check had been written for
the survivors of seeds 0 to 2 and before its last change (score reads by edge
flag and the quiet tail, for survivors of seeds 1 and 2), and its figures as
drawn are those in the table.

.. list-table:: Sign-off's mutant figures (caught of drawn, all / control), and the survivors that the gate check catches
   :header-rows: 1

   * - level and draw
     - release 1.0
     - release 1.1
   * - tile, default and seeds 1 to 3
     - 30 / 20 of 30 / 20 in every draw
     - 30 / 20 of 30 / 20 in every draw
   * - top, default
     - 28 / 15; caught 9, 29, 93, 95, 103, 105, 106; none left
     - 29 / 18; caught 93, 95; left 9
   * - top, seed 1
     - 25 / 16; caught 2, 7, 19, 95, 102, 103; left 6, 18, 105
     - 27 / 17; caught 6, 7, 95, 101; left 18, 103
   * - top, seed 2
     - 28 / 17; caught 10, 91, 105, 108; left 31
     - 29 / 17; caught 91, 105, 108; left 31
   * - top, seed 3 (as drawn)
     - 23 / 17; caught 5, 14, 16, 90, 92, 93; left 0, 2, 6, 8
     - 24 / 20; caught 5, 14; left 0, 2, 6, 8

Mutant 95 of release 1.1's default draw was caught only after the realign
run's core reset moved to window 3, where the feeder reads the A buffers
(before, every run reset the core while it read the B buffers). The other
replays were run before that change and again after it for the survivors.

Sign-off's figures do not move, because its testbench checks the same
things. With the longer realign run, CI's mutant check at commit ``c3ebb48``
drew release 1.0's default draw again: 28 / 15 with the same seven survivors,
and 33.1 s of simulation for the twelve runs. The
top's seed-1 draw of release 1.0 (83.3% of all) and both seed-3 draws (76.7%
and 80%) are under sign-off's bar of 85%, which binds on the default draw
only. With the gate check 34 of the 50 survivors are caught (23 of 31 in
release 1.0 and 11 of 19 in release 1.1).

What caught them, with the first failing line (draws named as in the table):

- the reset rule, for the tile gates whose reset term a mutant changes
  (release 1.0: default 9, 95, 105, 106, seed 1 102, seed 3 90, 93) and for
  the reset synchronizer's first stage held at 1 (release 1.0, seed 3 16),
  for example ``u_tile4.g_row[1].g_lag[0].u_lag.u_product_gate ... closed in
  reset cycle 1, expected open``
- the agreement of the lags (release 1.0: default 103, seed 1 2, seed 2 10):
  ``tile 2: ... u_product_gate ... closed where 1 of the 32 gates of its kind
  are open``
- the test enable (release 1.0 seed 1 19, release 1.1 seed 1 6): ``test
  enable 1, scan_en 0``
- the read registers (release 1.0 default 29, seed 1 95 and seed 2 108 in
  both releases): ``u_score.u_capture_gate ... open, expected closed as the
  cycle after a read``, and in release 1.1 the second reset cycle (default
  95, in ``realign``): ``u_img_odd_a.u_capture_gate ... open in reset cycle
  2, expected closed``
- the pending configuration (default 93, seed 1 7, seed 2 91 and seed 3 14,
  in both releases), the ring reset in ``u_ring.first_clock`` among them:
  ``u_config.u_pending_gate ... open 23 core edges after the last toggle
  flip``
- the quiet tail (seed 2 105, the divider's ``busy``, in both releases, and
  release 1.0 seed 3 92): ``u_divider.u_data_gate ... open 100 cycles after
  the last result``
- the score reads (release 1.0 seed 1 103, release 1.1 seed 1 101, seed 3 5
  in both): ``score reads 20, expected 16`` in ``config_change``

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
     - changes an access that the plan specifies, but neither the ports nor
       the macro pins show which access was decided before the reset; no
       test
   * - 1.0 seed 1 6
     - ``accumulate_first`` of tile 6 keeps its value on the first reset edge
     - in release 1.0 the accumulators load in reset, and the first slot after
       the reset overwrites them before any capture; no port, gate enable or
       access changes. The results after every core reset in ``core_reset``,
       ``realign`` and ``reset_ahead`` hold this.
   * - seed 1 18, seed 2 31, seed 3 8 (both releases)
     - one lag's score bit, pixel operand bit or accumulator clock polarity
     - a port shows it only for a clip whose peak lies at or beside that lag
       (dy 15 dx 10, dy 12 dx 2, dy 3 dx 2); no clip of the twelve runs has
       one there. The tile's own testbench compares every lag's score at
       ``sc_score`` in every cycle and catches such changes in all of the
       tile's draws.
   * - 1.0 seed 1 105, 1.1 seed 1 103, seed 3 2 (both releases)
     - the template pair's side data (mean and tile enables): buffer A's
       taken while its write is not done, or bit 9 (tile 1's enable) of
       buffer B's held at 1
     - a port shows them only where consecutive clips differ in mean or
       enable at the moment that the blur fills the other buffer, or where a
       clip in buffer B disables tile 1 and that tile would win; no run has
       such a clip; no test
   * - seed 3 0 (both releases)
     - bit 5 of the blur's scaled value held at 1 in the test against 255
     - changes no value: a value below 256 with bit 5 set stays below 256, so
       the saturation is the same. Sign-off did not finish the proof.
   * - seed 3 6 (both releases)
     - bit 1 of the feeder's row offset inverted in its wait stage
     - changes no result. The offset selects the template row and the image
       rows that it meets alike, so the change swaps rows 0 and 2, and 1 and
       3, of every four together, and every lag adds the same products in
       another order. The testbench's exact results in all twelve runs hold
       this.
