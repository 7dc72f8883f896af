bench-04: a testbench of the tile's own
=======================================

Until now the tile was tested where it stands, by the top's testbench, and its
mutant check caught 11 of 20 mutants in control logic (tile-04, release-01).
Nine survivors changed registers whose effect the top never carries to a
result. Binding checkers into the tile from the top's bench is refused by
sign-off's design check, since a bench may not reach inside the design. We
gave the tile a testbench of its own instead, with ``aln_tile`` as ``dut``,
and left the top's testbench and the RTL unchanged.

What was added
--------------

- A cycle-exact model of the tile at its ports (``model/aln_tile_model.py``).
  It keeps every register of the tile: the edge controls and stage controls
  with their reset, the edge pixel and operand, both image shift registers,
  and per lag the operands, product, accumulator and shadow register. Each
  loads only in the cycles in which *Dresden-ALN plan*, section Clock gating
  and power, opens its gate, and in every reset cycle. A register that was
  never loaded is unknown, and so is everything computed from it.
- A case generator (``model/gen_tile_cases.py``) that writes one cycle file
  per run into ``tests/cases/tile_NAME/cycles.hex``. Each file starts with a
  comment line that marks it as generated, then a header (cycle count, power
  window) and one word per cycle with the pins and the expected ``sc_score``
  with its known flag. For every clip without a reset the generator compares
  the model's capture with the reference model's scores for dy = 2t and
  2t + 1, and it refuses a case with ``sc_shift`` high in cycle f + 4 of a
  last slot. The top's case generator now leaves the ``tile_`` folders alone.
- The testbench ``tb/aln_tile_tb.sv`` (module ``aln_tile_tb``), which plays a
  cycle file into the tile and compares ``sc_score`` a quarter and three
  quarters into every cycle in which the model knows it. It has a watchdog,
  takes ``+test=NAME`` and ``+period_ns``, and prints ``FIGURE
  power_from_ns`` and ``power_to_ns`` for the workload.
- ``designs/aln_tile.json`` names this bench with seven runs, and its
  ``instance`` key is gone. ``signoff/aln_tile.toml`` loses the two memory
  models, which only the top's bench needed, and gains a ``[power]`` window
  on the workload run from its first slot to its last capture, so that the
  tile's power is that of full load alone.

The runs are listed in *Dresden-ALN plan*, section Verification. Every run
starts with a reset of 48 cycles, after which the score is known, also from a
random start:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - ``sc_score`` compared
   * - ``workload``
     - 10,338
     - 10,305
   * - ``disabled``
     - 15,962
     - 15,929
   * - ``reset_compute``
     - 10,385
     - 10,352
   * - ``reset_fill``
     - 5,225
     - 5,192
   * - ``reset_read_out``
     - 20,769
     - 20,736
   * - ``back_to_back``
     - 20,611
     - 20,578
   * - ``reset_stages``
     - 62,067
     - 62,034

Survivors
---------

*Dresden-ALN interface*, section Tile ports, does not stop a clip's slots from
going on across a core reset. The slots on the pins during the reset are lost
as slots, but their data still passes through the open gates, and the clip's
later slots add to whatever the accumulators then hold. The model gives those
scores exactly, and every survivor shows in them. Two findings differ from
what we expected before the runs:

- 102 (row 1's shift gate always open) does show. After a reset inside a row
  whose compute slots go on, the tile gate opens in cycle f + 1 of the first
  new slot while ``shift_load`` is still 0, and that row shifts once more.
- 105 (a product register loading in every cycle) does show. The fill slots
  after a reset run the tile clock, so the product register reloads from the
  operands of the reset's last cycle, while the model keeps the product of
  the cycle before. A second reset in the same fill slots adds that product.

The table gives the runs that fail with each mutant, from sign-off's mutant
build of the final bench, started from zeros and from a random start.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - failing runs
   * - 91
     - ``enable_edge`` stuck at 1
     - ``disabled`` (the dropped clip's flags compute and capture),
       ``reset_compute``, ``reset_fill``, ``reset_stages``
   * - 94
     - accumulator gate of lag (1, 3) closed in reset
     - ``reset_compute``, ``reset_fill``, ``reset_stages``
   * - 99, 101
     - operand gates of lags (1, 13) and (0, 1) open outside reset
     - ``reset_compute``, ``reset_fill``, ``reset_stages``
   * - 102
     - row 1's shift gate always open
     - ``reset_compute``, ``reset_fill``, ``reset_stages``
   * - 103, 107
     - operand gates of lags (1, 6) and (1, 10) closed in reset
     - ``reset_compute``, ``reset_fill``, ``reset_stages``
   * - 105
     - product gate of lag (1, 8) always open
     - ``reset_fill``, ``reset_stages``
   * - 109
     - shadow gate of lag (1, 14) closed in reset
     - ``reset_read_out``, ``reset_stages`` from zeros, and every run from a
       random start, since the first reset then leaves a stale value there
   * - 24 (all)
     - test pin of the operand gate of lag (0, 6) inverted
     - ``reset_fill``, ``reset_stages``
   * - 4 (all)
     - bit 0 of stage 14 of row 1 stuck at 0
     - every run

We then drew other mutants with ``--seed``, to see how far the bench holds
beyond the fixed draw:

- ``--seed 2`` left one control survivor, 92: ``operand_last`` without its
  reset. Such a flag outlives a reset only when the reset falls in its own
  cycle after the last slot, which no run had. ``reset_stages`` was added for
  it, with one-cycle resets in each control stage of a clip's first and last
  slots.
- ``--seed 3`` then left 27 (the clock of ``u_tile_gate`` inverted at the
  ICG) and 103 (``product_load`` left out of ``tile_active``). The first moves
  every gated register to the falling edge, which a comparison a quarter into
  the cycle cannot see, so the score is now also compared three quarters into
  it. The second needs a compute slot whose product cycle has no other load,
  which happens when a one-cycle reset falls just before the clip's last
  slot. ``reset_stages`` now has that case too.

With the final bench, the draws of seeds 2, 3 and 4 are caught in full
(``build/so-tile-mut-seed2c``, ``seed3b`` and ``seed4``).

Checks seen to fail
-------------------

Each check was seen to fail once on a bad input, in scratch copies outside the
repository that were not kept. The RTL faults act on every instance of a
module, which is coarser than sign-off's mutants.

.. list-table::
   :header-rows: 1

   * - bad input
     - outcome
   * - ``enable_edge`` loads 1
     - ``disabled`` fails, ``sc_score -180776, expected 0 at cycle 10296``
   * - accumulator gates closed in reset
     - ``reset_compute`` and ``reset_fill`` fail
   * - operand gates closed in reset
     - ``reset_compute`` and ``reset_fill`` fail
   * - operand gates always open
     - ``reset_fill`` fails
   * - product gates always open
     - ``reset_fill`` fails
   * - shift gates always open
     - ``reset_compute`` and ``reset_fill`` fail
   * - shadow gates closed in reset
     - ``reset_read_out`` fails
   * - ``operand_first``, ``operand_last``, ``product_last`` or ``capture``
       without reset
     - ``reset_stages`` fails
   * - tile gate clocked by the inverted core clock
     - every run fails, e.g. ``sc_score -1492419 late in the cycle, expected 0
       at cycle 5176``
   * - ``product_load`` left out of the tile gate's enable
     - ``reset_stages`` fails at cycle 62014
   * - one expected score's bit 0 flipped in a copy of the workload's file
     - ``sc_score 1680485 early in the cycle, expected 1680484 at cycle 5200``
   * - a run with no cycle file
     - ``no cycle count in tests/cases/tile_missing/cycles.hex``
   * - watchdog set to half the run
     - ``workload: watchdog at cycle 5168``
   * - generator: expected captures off by one, ``sc_shift`` in the capture's
       cycle f + 4
     - generation stops with the matching message

The case without a file also showed that Verilator goes on to the next wait after
``$finish``, so a failure before the cycle loop still printed BENCH PASS. The
bench now prints it only when no check failed.

Lost resets on ``compute_edge``, ``first_edge`` and ``last_edge`` pass every
run. ``enable_edge`` is 0 after a reset, so these three are not read before
they load again.

Sign-off
--------

The function checks ran on the final commit with
``signoff run signoff/aln_tile.toml --only design,bench,coverage,mutants -j 8
--out build/so-tile-fn4``::

    PASS  design       14 of 14 items passed, 27 s
    PASS  bench        10 of 10 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 40 s
    FAIL  mutants      2 of 3 items passed, 69 s
            fail pending/control: nothing fails under the pending row aln_tile:mutants:control: remove the row

The mutants check fails only on the pending row for the control mutants,
which this run answers and which is left for removal.

.. list-table::
   :header-rows: 1

   * - figure
     - before (top's bench, tile-04)
     - after
   * - bench runs
     - 12 of the top (11 in tile-04)
     - 7 of the tile
   * - simulation time of all runs
     -
     - 2.3 s
   * - line / branch coverage
     - 57 of 57 / 8 of 8
     - 57 of 57 / 8 of 8
   * - mutants, all / control
     - 28 of 30 / 11 of 20
     - 30 of 30 / 20 of 20
   * - mutants, ``--seed 2``, ``3`` and ``4``, all / control
     -
     - 30 of 30 / 20 of 20 in each
   * - gatesim, synthesized and final netlist
     - pass, eleven runs
     - 14 of 14 (7 runs on each netlist, from three random starts and all
       ones)
   * - power at TT, workload
     - 6.455 mW
     - 7.727 mW

Gate-level simulation (``--only gatesim --out build/so-tile-gate4``, 108 s)
and power (``--only power --out build/so-tile-power2``, 171 s) ran on the
final commit, with a copy of the routed tile of the same RTL from the main
build. An earlier power run at commit 6077aaa gave the same 7.7268 mW. Power
rises by 1.27 mW (19.7%). The netlist is the same, so the
difference is the activity: the window now holds back-to-back slots of an
enabled tile alone, with other images and templates than the top's workload.
We did not split the difference further. Internal, switching and leakage
power are 5.106, 2.595 and 0.026 mW, with 1.784 mW in the clock network, over
9,659 ns::

    PASS  power        3 of 3 items passed, 171 s
            note: activity is counted from 51 to 9710 ns of the run's 9748.97
    figures: power_mw=7.7268

Not run
-------

- No whole sign-off. Layout, timing and equivalence are unchanged, since
  neither the RTL nor the build changed. The top's ``levels`` check was not
  run and stays open until the tile's own run passes.
- ``runs/signoff.csv`` was not rewritten. Its tile power (6.455 mW) is the
  old bench's until the next recorded run.
- The power ratios of *Dresden-ALN plan*, section Power targets, come from the
  top's runs and were not measured again.
