bench-03: tile gates and read-out checked from the top's testbench (not kept)
=============================================================================

This was the fourth attempt at the tile's control mutants, after tile-04,
release-01 and bench-02. It caught every survivor, but sign-off's design check
refuses it, so the testbench change was not kept. The top's testbench in the
project is still that of bench-02.

The checks below were bound into the design (``bind ICGx1_ASAP7_75t_L`` and
``bind aln_tile`` in the top's testbench). Sign-off's design check requires
that a testbench does not reach inside the design, and failed at both levels::

    FAIL  design       13 of 14 items passed
            fail bench/inside: 2 places where the bench reaches inside the design: tb/aln_tb.sv:417 bind ICGx1_ASAP7_75t_L, tb/aln_tb.sv:419 bind aln_tile

The figures and demonstrations below were measured on that testbench in a
scratch branch. They show which faults these checks see, and they guided the
tile's own testbench (bench-04), which checks the tile at its ports only.

What the testbench checks now
-----------------------------

Two watchers are bound into the design, so that the same checks run on the
RTL, on the flattened netlist of the mutant check and on gate-level netlists.

- A watcher on every ``ICGx1_ASAP7_75t_L`` cell finds its tile and gate from
  its own instance path, which the netlists keep (for example
  ``\g_row[1].g_lag[3].u_lag.u_accumulator_gate.u_icg``). It samples ``ENA``
  and ``SE`` at the end of a cycle and keeps them counted by tile, gate kind
  and level, so that a tile's check reads eight counts instead of 133 cells.
  Cells outside the tiles are counted and left alone.
- A watcher on every ``aln_tile`` instance reads the tile's ports at
  mid-cycle. From ``bc_enable``, ``bc_compute``, ``bc_last``, ``sc_shift``,
  ``core_rst_n`` and ``scan_en`` alone it models the plan's table of gate
  cycles (f + 1 to f + 5, m + 1, every reset cycle, ``scan_en``) and the
  shadow chain (capture at f + 5 of the last slot, which wins over a shift, a
  shift one cycle after ``sc_shift``, 0 at the tail, a shift in every reset
  cycle and a pending capture in the first one).
- Every gate of a kind must show the modelled level, and every ``SE`` must
  equal ``scan_en``. Each tile must hold 1, 1, 1, 2 and 4 x 32 cells of its
  eight kinds (133). The failing message names the cell, for example
  ``tile 0: g_row[1].g_lag[8].u_lag.u_product_gate open, expected closed``.
- ``sc_score`` is compared in every cycle with the modelled head of the chain.
  The generator now writes each clip's 16 x H lag scores from the reference
  model (``scores.hex``) and the tiles each clip enables (``tiles.hex``), so
  a capture loads the exact scores of the next clip that enables the tile, and
  every score is checked as it passes the head. Positions whose value is not
  known after power-up are left out until a capture or 2H reset cycles have
  filled them. In practice the initial reset (about 80 cycles) fills the whole
  chain with zeros, and ``sc_score`` is known in all but the first 33 cycles
  of every run.
- At the end of each run every tile prints its gate count, captures, checked
  cycles and gated-clock edges outside reset. A tile that no clip of the run
  enables must show no edge (all tiles in ``idle``, tiles 4 to 7 in
  ``partial_load``, tile 3 in ``core_reset``). Every tile must have seen a core
  reset, and every tile that a clip enables must have captured.

Checking starts with the first cycle in which the tile's ``core_rst_n`` is
low, so gate-level runs from random starts judge nothing before it.

``core_reset`` now also resets the core in the middle of a read-out. The
rectangle sender stands halfway through clip 2 as before, and the image
sender at beat 40 of window 2 instead of 150. It reaches that beat only after
clip 0 has left its image set, while clip 0 is read out. The reset then waits
for tile 5 to shift out its tenth score, reaches the tile two cycles later,
and the run fails unless some tile saw it in mid-read-out::

    core reset waits for tile 5 to shift out score 10
    core reset after 0 results, at rectangle 66 and beat 840
    core reset at tile 5 after 13 of its 32 scores were read out
    core resets in mid-read-out: 1
    BENCH PASS

The expected results stay those of the generator: clips 3 and 4 after the
reset, with sequence numbers 0 and 1.

Limits of the checks
--------------------

- The gate cells are sampled in each cycle within six cycles of a change of
  any tile's control inputs, which covers every cycle in which the table lets
  a gate change, and in every 16th cycle while the inputs stand still.
  Sampling every cycle put the twelve runs at 41.3 and 46.6 s in two
  measurements, above the 40 s limit. A gate that left its level and came
  back between two samples in such a quiet stretch would not be seen.
- Sign-off's gate-level simulation writes the cells out as logic, so no gate
  cell remains to watch there. The testbench then says ``tile gates not
  watched`` and checks the tile ports only. It fails if no gate cell at all is
  found. The project's own power runs keep the cells and run the gate check.
- The top's mutant model flattens the tiles into the top, so no tile port
  remains (``tiles not watched``) and the reset of ``core_reset`` comes
  without waiting for a read-out. The gate cells remain, and there the
  testbench samples them in every cycle and requires the cells of each kind in
  a tile to agree, since every lag of a tile opens its gates in the same
  cycles. This check knows no expected level, so a fault that moves all lags
  of a tile together is not seen there.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 52 16 24

   * - mutant
     - change
     - caught by
     - first failure
   * - 91
     - ``enable_edge`` stuck at 1
     - ``idle``
     - ``u_tile_gate`` open, expected closed, after reset
   * - 94
     - ``~rst_n`` stuck at 0 in ``g_row[1].g_lag[3]``'s accumulator gate
     - ``idle``
     - closed, expected open in core reset
   * - 99
     - ``~rst_n`` inverted in ``g_row[1].g_lag[13]``'s operand gate
     - ``idle``
     - closed, expected open in core reset
   * - 101
     - ``rst_n`` inverted in ``g_row[0].g_lag[1]``'s operand gate
     - ``idle``
     - closed, expected open in core reset
   * - 102
     - ``rst_n`` stuck at 0 in ``g_row[1].u_shift_gate``
     - ``idle``
     - open, expected closed, after reset
   * - 103
     - ``rst_n`` stuck at 1 in ``g_row[1].g_lag[6]``'s operand gate
     - ``idle``
     - closed, expected open in core reset
   * - 105
     - ``~rst_n`` stuck at 1 in ``g_row[1].g_lag[8]``'s product gate
     - ``idle``
     - open, expected closed, after reset
   * - 107
     - ``~rst_n`` stuck at 0 in ``g_row[1].g_lag[10]``'s operand gate
     - ``idle``
     - closed, expected open in core reset
   * - 109
     - ``~rst_n`` stuck at 0 in ``g_row[1].g_lag[14]``'s shadow gate
     - ``idle``
     - closed, expected open in core reset
   * - 24 (all)
     - ``SE`` inverted at ``g_row[0].g_lag[6]``'s operand gate
     - ``idle``
     - test enable differs from ``scan_en``
   * - 4 (all)
     - ``g_row[1].image_shift[112]`` stuck at 0
     - ``realign``
     - ``sc_score`` 228094, expected 225493

All eleven are caught, so no survivor is left to explain. Mutant 4 changes
only the lag scores at dx = 0 and 1 of the odd rows, which no result of the
twelve runs uses, and only the score check sees it.

In the top's draw, five gate mutants inside the tiles survived before (9, 95,
103, 105 and 106). The agreement check catches each in ``idle``, for example
``tile 4: g_row[1].g_lag[0].u_lag.u_product_gate differs from the other
u_lag.u_product_gate cells``. Two survivors remain at the top, outside the
tiles. Mutant 29 holds the enable of the score memory's capture gate at 1,
so the read register loads in every cycle, and mutant 93 inverts the ring
reset in the logic of ``u_ring.first_clock``. No new check covers them.

Fault demonstrations
--------------------

Each new check was run once on a scratch copy of the RTL or testbench outside
the repository, which was not kept. The failing line is quoted.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - bad input
     - outcome
   * - clock-gate wrapper without the reset term (``open = enable``)
     - ``idle``: ``tile 0: u_tile_gate closed, expected open in core reset``
   * - one lag (row 1, dx 3) with its gates' reset input tied high
     - ``idle``: ``g_row[1].g_lag[3].u_lag.u_operand_gate closed, expected
       open in core reset``
   * - one lag (row 1, dx 8) with its product gate enable tied high
     - ``idle``: ``g_row[1].g_lag[8].u_lag.u_product_gate open, expected
       closed``
   * - ``enable_edge`` loaded with 1
     - ``idle``: ``u_tile_gate open, expected closed`` at cycle 95
   * - test enable of the wrapper inverted
     - ``idle``: ``a u_tile_gate cell has a test enable that differs from
       scan_en 0``
   * - ``u_edge_pixel_gate`` renamed
     - ``idle``: ``tile 0 has 0 u_edge_pixel_gate cells, expected 1``
   * - ``enable_edge`` loaded with 1, gate comparison left out of the
       testbench
     - ``idle``: ``tile 0, which no clip enables, has 29398 gated-clock edges
       outside reset``
   * - chain tail fed with all ones instead of 0
     - ``workload``: ``sc_score -1, expected 0`` at cycle 34; the testbench
       of bench-02 passes all twelve runs with it
   * - pixel bit 0 cleared at lag row 1, dx 1
     - ``workload``: ``sc_score -827866, expected -830346``; the testbench of
       bench-02 passes all twelve runs with it
   * - ``core_reset`` with the image sender stopped one window earlier and
       no wait for the read-out
     - ``the core reset came outside every read-out``

Figures
-------

The twelve runs pass on the RTL at both levels. Commands and report lines
(sources of the scratch branch)::

    signoff run signoff/aln_tile.toml --only bench,mutants -j 8 --out build/so-tile-mut
      all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
      control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
      pending/control  nothing fails under the pending row aln_tile:mutants:control: remove the row

    signoff run signoff/aln_top.toml --only bench,coverage,mutants -j 8 --out build/so-top-mut
      lines    100 % (at least 90), 799 of 799 covered
      branches 100 % (at least 90), 279 of 279 covered
      all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
      control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

    signoff run signoff/aln_top.toml --only bench --out build/so-top-bench-final -j 8
      PASS  bench  16 of 16 items passed

    signoff run signoff/aln_tile.toml --only gatesim -j 8 --out build/so-tile-gatesim
      PASS  gatesim  24 of 24 items passed

With these checks the tile's mutant check failed only on the pending row for
its control mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - before (release-01)
     - scratch branch
   * - tile mutants caught, all and control
     - 28 of 30, 11 of 20
     - 30 of 30, 20 of 20
   * - top mutants caught, all and control
     - 28 of 30, 15 of 20
     - 29 of 30, 19 of 20
   * - top lines and branches covered
     - 100% and 100%
     - 100% and 100%
   * - simulation time of the twelve runs, top
     - 32.98 s (32.6 s in bench-02)
     - 36.18 and 39.49 s in two bench runs; 37.63 and 40.12 s within the
       two mutant runs, the second beside the tile's gate-level run
   * - simulation time of the twelve runs, tile
     - not measured
     - 34.76 s

The times are sign-off's ``rtl_simulation_s`` on a shared machine, and they
move by several seconds with its load, so the margin to 40 s is small.

The tile's gate-level runs (synthesized and final netlists, from three random
starts and from all ones) pass with the gate cells written out as logic, so
there the tile ports alone were checked. On the routed netlists of a release
build, ``idle`` and ``partial_load`` were also run in the four-state
simulator, as the power check runs them. Every tile showed its 133 gates
watched, and both runs passed with unchanged power windows (418 to 7,019 ns
and 8,110 to 17,770 ns). ``core_reset`` passed in four states on the RTL.
The top's gate-level runs, the other ten runs at gate level in four states,
and the power check itself were not run.
