eco-02: power in a held core reset, on release 1.0
==================================================

The integration notes of release 1.0 listed the power of an aligner held in
core reset with ``core_clk`` running as not measured. The processor can hold
an unused aligner that way, with no clips and a running clock, so the
specification holds it to the idle bar: standard-cell power at most 15% of
full load (*Dresden-ALN plan*, section Release 1.1).

The top's bench already has its twelve runs, so the held reset is a bench of
the power check's own, ``signoff/reset_hold_tb.sv``. It sends clips 0 and 1 of
the workload case and checks result 0, then pulls ``core_rst_n`` low for 2,100
cycles while clip 1 is in the tiles. Its window runs from the 16th to the
2,016th reset edge, 2,000 cycles that end 84 cycles before the release. It
checks that ``rect_ready``, ``img_ready`` and ``res_valid`` stay low, that no
handshake or SRAM enable is unknown, and that after the release the 256-cycle
clear and clip 0 again give the expected result. It counts each SRAM's
accesses in the window. The power check runs it on the final netlists like
its other runs, in four states and from a random two-state start, and
requires BENCH PASS from both.

The run: ``make power-ratio SIMULATION_CHECKS=build/measure-1.0`` at commit
8ae01e1 on release 1.0's final netlists and extraction (the build of run
release-02, whose stamps match commit 975c0df). It took 19 minutes on four
threads. The check does not judge the held-reset ratio on release 1.0, as
the specification asks; it records it.

::

    power_ratio: reset_hold window 10322 to 12208 ns, 385 s
    power_ratio: workload from a random two-state start: standard cells 69.888 mW (clock 17.485, 25.0%), macros 26.930 mW, 0.0% of the nets unknown for part of the window
    power_ratio: reset_hold from a random two-state start: standard cells 84.630 mW (clock 27.558, 32.6%), macros 26.834 mW, 0.0% of the nets unknown for part of the window
    power_ratio: reset_hold: standard cells 66.492 mW (sequential 38.040, combinational 0.894, clock 27.558), macros 26.834 mW, 1886 ns window, 653068 pins annotated and 0 not, 61.8% of the nets unknown for part of it
    power_ratio: reset_hold from a random two-state start: SRAM accesses in the 2000 cycles of the window: u_cov_a 2000 (2000 writes), u_cov_b 2000 (2000 writes), u_tmpl_a 0 (0 writes), ... u_score 0 (0 writes)
    power_ratio: aln_tile u_tile0 in the held reset from a random two-state start: standard cells 8.929 mW (sequential 5.095, clock 2.661), 116.9% of its full load; not judged
    reset_hold_power_pct 95.2, not judged
    reset_hold_power_pct_random 121.1, from a random two-state start, not judged
    reset_hold_macro_mw 26.834 in four states, 26.834 from a random two-state start, from the SRAMs' Liberty alone (26.924 and 26.930 at full load); not judged
    POWER_RATIO PASS

.. list-table::
   :header-rows: 1

   * - figure, TT
     - full load
     - idle
     - held reset
   * - standard cells, random two-state start
     - 69.89 mW
     - 3.42 mW (4.9%)
     - 84.63 mW (121.1%)
   * - standard cells, four states
     - 69.87 mW
     - 3.27 mW (4.7%)
     - 66.49 mW (95.2%)
   * - clock network
     - 17.49 mW
     - 2.28 mW
     - 27.56 mW
   * - SRAMs, from their Liberty
     - 26.93 mW
     - 26.83 mW
     - 26.83 mW
   * - coverage SRAM writes in 2,000 cycles
     - 
     - 
     - 2,000 each

Release 1.0's figure is the random start's, 121.1% of full load, because in
four states 61.8% of the nets are unknown for part of the window and count
no toggle. It is far above the 25% that the clock network alone suggested.
With every gate open, each tile's accumulators add the product held at the
reset's entry in every cycle, and in four states those nets are unknown. The
clock network in the held reset (27.6 mW) is larger than at full load,
because every gated register is clocked in every cycle. The first tile alone
draws 116.9% of its own full-load power.

The SRAMs' Liberty power does not follow their accesses: the views charge
every clock edge whatever ``ce_in`` does, so the held reset shows the same
26.83 mW as idle. The access counts show the clear's writes: both coverage
SRAMs are written in every cycle of the window.

Checks of the check:

- A run of the check with ``POWER_RESET_HOLD_MAX_PCT=1`` printed
  ``reset_hold_power_pct 95.2 (at most 1) FAIL`` and ``POWER_RATIO FAIL``,
  and exited 1.
- A limit that is not a number between 0 and 100, and a held-reset log that
  lacks one SRAM's counts, each ended the check with exit 2 and a FAIL line.
- The bench alone, given a case with result 0 altered, printed
  ``BENCH FAIL reset_hold: result 0``.

Not measured: the figure depends on what the datapath held when the reset
came. A reset after a quiet period would read lower, one in mid-clip with
large operands higher.
