checks-01: the project's own checks on the final layouts
========================================================

Besides sign-off we run seven checks of our own on the final netlists and
databases of both levels (``make own-checks``). Each prints one verdict line
and exits 0 on a pass, 1 on a missed target and 2 when it cannot run (a
missing file, a crash, a time-out, a line it cannot parse). The simulation checks
copy their netlists and extraction when they start, so that a layout rebuilt
under them cannot mix two states.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - figure
     - time
   * - scan shift
     - every chain shifts, every scan flop in a chain
     - 0 chains failed
     - 13 s
   * - four-state reset
     - no unknown output after reset
     - 0 runs failed
     - 1 min 45 s to 2 min 35 s
   * - idle power
     - at most 15% of full load
     - 4.4%
     - 10 min 15 s for the three runs
   * - partial-load power
     - at most 65% of full load
     - 54.1%
     -
   * - flat timing
     - no negative slack, every loaded driver annotated
     - setup +27.1 ps (SS), hold +3.6 ps (FF)
     - 80 to 90 s
   * - shares
     - gating at least 90%, SLVT at most 28%, utilization within a point
     - 98.8% gated, 8.7% SLVT
     - 2 to 20 s
   * - clock report
     - port registers within 30 ps of the level's mean
     - +20.9 ps worst (top, SS)
     - 15 to 18 s
   * - IR split
     - tile and top together at most 3.0% per rail
     - not run on real reports
     - under 1 s

The power targets are those of *Dresden-ALN plan*, section Power targets, the
30 ps of port-register skew is from section Clock tree and port budgets, and
the IR budget is from section Power grid and IR drop.

Scan shift
----------

The simulator shifts an LFSR stream through every chain of both final
netlists (10 ns shift clock, ``scan_en`` high, 5,781 cycles). A chain's length
is taken from the first known bit after the unknown start, and every later bit
is compared, with inversion allowed for.

::

    scan_shift: aln_top chain scan_in[16] to scan_out[16]: 1803 flops, inverting, 3979 bits checked
    scan_shift: aln_top chain scan_in[19] to scan_out[19]: 114 flops, not inverting, 5668 bits checked
    scan_shift: aln_tile chains hold 3305 of its 3305 scan flops
    scan_shift: aln_top own chains hold 5525 of its 5525 scan flops
    scan_chains_failed 0
    SCAN_SHIFT PASS

The tile alone has two chains of 1,652 and 1,653 flops. At the top, chains 0
to 15 run through the eight tiles with the same lengths, chains 16 to 18 hold
1,803, 1,804 and 1,804 flops on ``core_clk``, and chain 19 holds 114 on
``ring_clk``. The parity of every chain matches its flop count, so no inverter
sits outside the flops.

Four-state reset
----------------

Both resets are released from an all-unknown start, and from 4 edges after
each release the ready and valid outputs, ``scan_out`` and ``cfg_out`` must be
known (``res_data`` whenever ``res_valid`` is high). The check runs the
workload, ``core_reset`` and ``ring_reset`` on the RTL and on the synthesized
netlists.

::

    reset_x: netlist workload: 24579 core and 2318 ring edges checked, res_valid high on 4, 0 unknown, 19 s, PASS
    reset_x: netlist core_reset: 22856 core and 2157 ring edges checked, res_valid high on 2, 0 unknown, 51 s, PASS
    reset_x: netlist ring_reset: 30430 core and 2849 ring edges checked, res_valid high on 7, 0 unknown, 74 s, PASS
    reset_x_runs_failed 0
    RESET_X PASS

On the final netlists ``scan_out[15:0]``, the ends of the tile chains, stay
unknown after reset for 2,793 of the 24,579 core edges of the workload,
because the tile chains end on datapath flops without reset. The synthesized
netlists tie the scan outputs, so the check does not see this. If
``scan_out`` must be known after reset in the functional mode, the tile's
stitch can end each chain on a flop with a reset.

Power ratios
------------

Standard-cell power comes from the timer at TT on both final netlists with
their extraction, with activity from the simulator over the testbench's power
windows (651,380 pins annotated, none missing). Macros are excluded. They read
about 26.9 mW in every run, the clock-pin power of the SRAMs' Liberty.

.. list-table::
   :header-rows: 1

   * - run
     - window
     - standard cells
     - sequential / combinational / clock
     - ratio
   * - workload (full load)
     - 7,831 to 22,321 ns
     - 69.58 mW
     - 32.06 / 20.25 / 17.27 mW
     - 100%
   * - idle
     - 418 to 7,019 ns
     - 3.07 mW
     - 0.81 / 0.18 / 2.08 mW
     - 4.4%
   * - partial load
     - 8,110 to 17,770 ns
     - 37.63 mW
     - 17.15 / 10.53 / 9.95 mW
     - 54.1%

::

    idle_power_pct 4.4 (at most 15) PASS
    partial_power_pct 54.1 (at most 65) PASS
    POWER_RATIO PASS

Caveats:

- The activity is four-state. Nets that stay unknown never toggle, and they
  are 1.4% of the nets in the workload, 65.3% in idle and 31.1% in partial
  load, mostly datapath registers that are never written there (for instance
  the four disabled tiles). Clock pins were never unknown.
- Power is at TT only.
- As a cross-check, ``u_tile0`` over the whole workload run (0 to 23,265 ns)
  reads 6.533 mW, 1.2% above sign-off's 6.455 mW for the tile (tile-04). Over
  the steady-state window it reads 7.638 mW. The difference is the window,
  since sign-off's includes the start-up and the tail. The top's figure
  (69.58 mW of standard cells, 96.5 mW with the macros) has no sign-off power
  to compare with yet.

Flat timing
-----------

The timer links the top's final netlist with the tile's, reads the tile's
extraction once for each of the eight instances and the top's after it, and
times each mode at SS and FF with propagated clocks. The top's layout of 17:59
with the flow's extraction stood in for a sign-off run, together with the
tile's sign-off extraction.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - TNS
     - unannotated drivers
   * - func SS
     - +27.1 ps
     - +24.2 ps
     - 0
     - 0
   * - func FF
     - +228.4 ps
     - +3.6 ps
     - 0
     - 0
   * - shift SS
     - +581.9 ps
     - +24.2 ps
     - 0
     - 0
   * - shift FF
     - +768.4 ps
     - +3.6 ps
     - 0
     - 0

::

    flat_timing func SS scan pins: setup 103.4 ps (scan_en to u_tile4/g_row[0].u_shift_gate.u_icg/SE), hold 74.7 ps (scan_in[8] to u_tile4/g_row[0].g_lag[0].u_lag.accumulator[20]$_DFF_P_/SI)
    flat_timing func FF inside tiles: setup 424.2 ps, hold 8.2 ps (u_tile3/g_row[0].image_shift[93]$_DFF_P_/QN to u_tile3/g_row[0].g_lag[5].u_lag.pixel_operand[0]$_DFF_P_/SI)
    flat_timing: PASS

The worst paths of both kinds lie in the top (``u_blur.coef0[3]`` to
``u_blur.centre_product[39]`` for setup, ``g_lane[6].u_bc1.pixel_out[13]`` to
``tile_rst_n[6]`` for hold), and flat timing gives exactly the flow's
hierarchical figures. Across the tile pins the least slack is 22.2 ps (hold,
``scan_in[8]`` at FF) and 58.2 ps on the broadcast. Inside the tiles the flat
run gives hold +8.2 ps at FF and setup +42.4 ps at SS, against +8.2 and
+43.0 ps on the same paths in the tile's sign-off, so hold inside the block is
no worse flat. The top's first routed layout (17:51) also passed, with setup
+28.3 / +254.2 ps and hold +27.0 / +7.9 ps (SS / FF).

Note that flat timing counts the port budgets from the mean over every
register of the flat design, the tiles' included, while sign-off's top run
counts the top's registers only.

Shares
------

::

    shares gating: 98.8% of 31971 registers behind a clock gate (tile 99.5% of 3305, top 95.7% of 5531), target at least 90%
    shares SLVT: 8.7% of 170595 cells (tile 9.1%, top 7.1%), target at most 28%
    shares utilization entering placement: tile 57.9% (target 58%), top 53.6% (target 54%)
    shares utilization final: tile 61.2%, top 55.4%
    shares: PASS

The tile counts eight times over the design. No tile's clock pin sits behind a
gate at the top (0 of 8). The top's 53.6% counts the taps as placed, where the
floorplan's own estimate gave 53.9%.

Clock report
------------

The report takes each register's latency midway between early and late
arrival, derates included, and leaves macros and clock gates out.

.. list-table::
   :header-rows: 1

   * - level, clock, corner
     - registers
     - latency min / max / mean
     - skew
     - port registers from the mean
   * - tile core_clk SS
     - 3,305
     - 208.9 / 222.0 / 213.9 ps
     - 13.1 ps
     - 71, -1.9 to +8.1 ps
   * - tile core_clk FF
     - 3,305
     - 119.6 / 128.4 / 123.7 ps
     - 8.9 ps
     - 71, -0.7 to +4.8 ps
   * - top core_clk SS
     - 5,415
     - 417.7 / 465.0 / 440.4 ps
     - 47.3 ps
     - 326, -8.3 to +20.9 ps
   * - top core_clk FF
     - 5,415
     - 243.6 / 273.9 / 262.3 ps
     - 30.3 ps
     - 326, -6.4 to +5.2 ps
   * - top ring_clk SS
     - 116
     - 179.2 / 188.4 / 187.1 ps
     - 9.2 ps
     - 3, +0.3 to +1.3 ps
   * - top ring_clk FF
     - 116
     - 111.1 / 113.9 / 112.9 ps
     - 2.8 ps
     - 3, +0.4 to +1.0 ps

The tiles' clock pins see the clock at 226.0 to 235.3 ps at SS, 205.0 to
214.4 ps ahead of the top's mean, which the tile's own insertion delay makes
up. The tiles' registers therefore land -0.5 to +8.9 ps (SS) and +0.1 to
+7.3 ps (FF) from the top's mean. The SRAM clock pins are +10.1 to +46.9 ps
from the mean at SS, the image SRAMs latest. This layout predates the image
SRAMs' feed from a level up (top-03), and the SRAM pins are reported but not
judged. The worst port register is ``u_image_writer.beat_valid`` at +20.9 ps.
On the tree stage's database, with estimated wires, it stood at +32.8 ps and
the check failed.

IR split
--------

The check adds the tile's and the top's worst static drop per rail from the
two sign-off reports and holds the sum to 3.0%, with each level's locked
limit. It has not run on real reports. The tile's part is 0.320% on VDD and
0.377% on VSS (tile-04). The top's full run, which finished after these
checks, reports 4.770% on VDD and 3.319% on VSS (top-04), so the top alone is
over its 2.0% share. On hand-made reports the check printed, for example:

::

    ir_split: tile 0.81% (limit 1.0%) + top 1.62% (limit 2.0%) = 2.43%, at most 3.0%

Seen to fail
------------

Every check was run once on a bad input and failed as it should.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - scan shift
     - tile netlist with one flop's scan input left open
     - tile chain 0 and the eight top chains through the tiles with no known
       bit at the output, 9 chains failed, exit 1
   * - scan shift
     - one flop's scan input taken from its predecessor's
     - "aln_tile chains hold 3304 of its 3305 scan flops", 1 chain failed,
       exit 1
   * - scan shift
     - top netlist missing, or the script run outside make
     - FAIL, exit 2
   * - reset
     - RTL of the rasterizer without the reset of ``clip_active``
     - ``rect_ready`` unknown at 326.75 ns in all three RTL runs, 3 runs
       failed, exit 1
   * - power ratio
     - netlist rewritten by the flow between simulation and analysis
     - "activity on 94.0% of the pins only", exit 2, which led to the copy
       at the start of every check
   * - power ratio
     - clock gates that never gate
     - the workload no longer passes on the netlists, exit 2
   * - power ratio
     - workload report given as the idle one
     - "idle_power_pct 100.0 (at most 15) FAIL", exit 1
   * - flat timing
     - run folders missing
     - could not run, exit 2
   * - flat timing
     - tile extraction cut off at 8 MB
     - syntax error at the end of the file, could not run, exit 2
   * - flat timing
     - tile extraction with every 50th net taken out
     - 2,880 drivers unannotated at func SS, exit 1
   * - flat timing
     - placed top without a clock tree
     - setup -5,858 ps and hold -6,249 ps, exit 1
   * - shares
     - top database missing, or cut off at 3 MB
     - could not run, exit 2
   * - shares
     - the tile's floorplan given as the top's
     - top utilization 57.9%, exit 1
   * - clock report
     - top extraction missing
     - could not run, exit 2
   * - clock report
     - the tile's placed database without a tree
     - skew 1,030 ps, port registers -1,766.6 to +5.9 ps, exit 1
   * - IR split
     - reports missing, or without an ir check or its figure
     - could not run, exit 2
   * - IR split
     - hand-made top report with 2.4% on VDD
     - 3.21% in all, exit 1

Not checked
-----------

- Flat timing and the IR split were run on sign-off's runs of the first
  grid (below), not yet on a full run of the reworked grid.
- The TT corner is not timed flat.
- The reset check is not run on the final netlists, where it would fail on
  the tile chains' scan outputs only.
- Power at SS or FF, and from a two-state random start.
- The branch for a line that cannot be parsed was not provoked on purpose in
  the timing checks. It shares the exit 2 path with the others.

Flat timing and IR split on the sign-off runs
---------------------------------------------

Once the full runs of both levels existed (tile-04, top-04), we ran flat
timing on sign-off's own netlists and extraction, and the IR split on their
reports:

::

    flat_timing func SS: setup WNS 38.9 ps TNS 0.0 ps, hold WNS 26.2 ps TNS 0.0 ps, 0 drivers unannotated
    flat_timing func FF: setup WNS 242.4 ps TNS 0.0 ps, hold WNS 8.2 ps TNS 0.0 ps, 0 drivers unannotated
    flat_timing shift FF: setup WNS 804.4 ps TNS 0.0 ps, hold WNS 8.2 ps TNS 0.0 ps, 0 drivers unannotated
    flat_timing: PASS
    ir_split: tile 0.38% (limit 1.0%) + top 4.77% (limit 2.0%) = 5.15%, at most 3.0%
    FAIL ir_split: 5.15% in all

The IR split fails with the top's first grid (top-04), and is not yet rerun on
a full run of the reworked grid (top-05).
