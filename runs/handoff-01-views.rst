handoff-01: hand-off views of both levels, read back
====================================================

``make handoff`` writes what chip integration takes of ``aln_tile`` and
``aln_top`` into ``build/handoff/LEVEL/``. It reads the final layout of each
level and its full sign-off run under ``build/signoff/LEVEL`` and rebuilds
neither. The layout and sign-off runs here are those of release-01, whose
slack figures they repeat, so both runs are OPEN (the tile on its control
mutants, the top on levels), and each manifest says so. We ran
``make handoff THREADS=4`` and then ``make handoff-check THREADS=4`` at commit
b375182, from an empty ``build/handoff``. The hand-off took 1 min 22 s and the
read-back 8 min 9 s.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - aln_tile (bytes)
     - aln_top (bytes)
     - from
   * - ``LEVEL.gds``
     - 21,495,078
     - 153,316,084
     - copy of the flow's merged GDS (tiles drawn, SRAMs empty)
   * - ``LEVEL.lef``
     - 11,938
     - 53,809
     - tile: the abstract the top was built with; top: written from ``6_final.odb``
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - 2,037,792 and 2,535,264
     - 3,985,724 and 5,070,416
     - copies of the sign-off run's netlists, without and with supply pins
   * - ``LEVEL_slow.lib``, ``_typical``, ``_fast``
     - 183,446 / 184,505 / 186,361
     - 835,733 / 824,574 / 841,219
     - one corner a session, constraints without the driving cell
   * - ``LEVEL_slow.spef``, ``_typical``, ``_fast``
     - 22,221,261 each
     - 75,978,180 each
     - copies of the sign-off run's parasitics
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - 3,172 / 1,972
     - 5,070 / 3,715
     - constraints with the mean clock arrival resolved
   * - ``manifest.tsv``
     - 1,853
     - 1,984
     - size and sha256 of every file, commit, sign-off run and its verdict

Sign-off extracts one set of parasitics and names it for each corner, so the
three SPEF files of a level are the same bytes.

The top's abstract is the L. ``write_abstract_lef -bloat_occupied_layers``
covers the whole die rectangle on each occupied layer, so the notch could not
be told from the block. The script rewrites each layer's obstruction as the L
in two rectangles. A first version also obstructed the notch
(325.296, 118.8 to 525.312, 226.8 um) on M1 to M9, as the floorplan does
inside the block. The image pins stand on the notch's inner edges and face
into it, so a router at the chip level could then not reach them, and the
final abstract leaves the notch free on every layer. The block itself keeps
out of it, which the GDS confirms: no shape lies inside. The tiles and SRAMs
show only as the L's cover, and the abstract's 313 pins are the top's own
ports.

The constraints source the sign-off procedure ``at_mean_arrival``, which
returns the clock pin of the register nearest the registers' mean arrival.
The hand-off constraints name that pin instead, chosen with all three corners
loaded on the final database and the sign-off parasitics, and set the clocks
propagated, which the procedure did itself. Sign-off picks its register one
corner at a time, so its three pins differ from ours. Ours lies within 0.1 ps
of the mean at every corner:

::

    # core_clk: mean arrival at the registers slow 476.6, typical 356.1, fast 286.9 ps
    # core_clk: reference u_unload.a_wins$_SDFF_PP0_/CLK at slow 476.5, typical 356.2, fast 286.9 ps
    # ring_clk: mean arrival at the registers slow 170.7, typical 127.3, fast 102.5 ps
    # ring_clk: reference u_ring.holding[1]$_SDFF_PP0_/CLK at slow 170.6, typical 127.3, fast 102.5 ps

Read-back
---------

Every view is read by a tool other than its writer, and one figure that both
give is compared. ``build/handoff/check/summary.tsv`` holds all 97 figures.

.. list-table::
   :header-rows: 1

   * - view, reader
     - compared with
     - aln_tile
     - aln_top
   * - LEF, KLayout
     - GDS: die, pin shapes and labels, metal under the obstructions, notch
     - 93.528 x 47.520 um, 85 of 85 pin shapes, 69 pins
     - 525.312 x 226.800 um, 407 of 407 pin shapes, 313 pins, notch free on 9 of 9 layers, 0 GDS shapes in it
   * - netlists, Yosys
     - database cells without supply-only masters, ports
     - 16,581 cells, 67 and 69 port bits
     - 36,155 cells (8 tiles, 9 SRAMs), 311 and 313 port bits, one flat module
   * - Liberty, sta
     - the level's own port timing in the router's timer, same corner
     - largest difference 0.31 ps over 66 ports
     - largest difference 1.09 ps over 307 ports
   * - netlist, SPEF and SDC, sta
     - sign-off's worst slack in each mode and corner
     - setup +42.96 / +176.15 / +222.21 ps, hold +26.95 / +14.51 / +8.22 ps (func)
     - setup +45.00 / +195.38 / +251.76 ps, hold +28.10 / +15.66 / +9.25 ps (func)
   * - SPEF, sta
     - sign-off's count of loaded nets without parasitics
     - 0, as sign-off
     - 0, as sign-off
   * - SDC, sta
     - messages while reading
     - 0
     - 0

::

    lef_gds: aln_top M4 pin shapes LEF 180, GDS 180, 180 in both; labels LEF 180, GDS 180
    lef_gds: aln_top M9 notch (325.296,118.8;525.312,226.8): free in the abstract yes, GDS shapes inside 0, abstract pins inside 0
    signoff_timing: 39271 nets, 0 loaded drivers without parasitics
    signoff_timing: setup 45.00 ps, hold 28.10 ps
    handoff_check: PASS, 97 figures in build/handoff/check/summary.tsv

Slack is agreed within 0.5 ps where sign-off's worst path is internal, and
within that plus twice the reference register's distance from the mean where
it starts or ends at a port. The largest difference was 0.28 ps, the tile's
shift setup at SS (+5,602.18 against +5,601.90 ps), and every hold figure is
equal.

The timing views are compared with constraints that keep the port budgets
but count them from the clock edge, since a view has no register to refer to.
Three things came out that integration must know:

- A view's clock-to-output arcs carry no on-chip derate, while its setup and
  hold arcs already include it. In a trial without the constraints' 5%
  derates, the tile's outputs came out 16 to 19 ps optimistic at SS. With the
  derates, as the hand-off constraints set them, the views agree.
- The resets ``core_rst_n`` and ``ring_rst_n`` of the top are bounded by
  ``set_max_delay -ignore_clock_latency``. The view keeps them as a check
  against its clock pin, which gives 93 to 441 ps more setup slack than the
  top's own timing (1,098.5 against 657.3 ps for ``core_rst_n`` at SS). These
  two ports are listed in the summary and not compared. The bound itself is in
  the hand-off constraints.
- Writing the top's views warns that exceptions with ``-to`` are left out.
  These are the bounds between the two clocks and their hold exceptions,
  which concern no port.

In shift mode the timer stops the clock at a clock gate whose test input is
held, because the condition of the gate's clock arc can never hold, and the
registers behind it go untimed. The read-back therefore drops that condition
in run-time copies of the kit's sequential libraries, as sign-off times them.
Before that, shift hold read 1.9 to 14.6 ps better than sign-off, and the
tile's shift setup 4 ns better.

Checks seen to fail
-------------------

Each fault was put into a copy of the hand-off folder (``HANDOFF=`` on make's
command line) or of the sign-off runs (``SIGNOFF_RUNS=``), at commit b375182.

.. list-table::
   :header-rows: 1

   * - fault
     - command
     - result
   * - pin ``rect_valid`` of the top's LEF moved up 0.048 um
     - ``make handoff-check HANDOFF_CHECK_PARTS=abstract``
     - 1, M4 pin shapes 179 of 180 in both, label 0.048 um apart
   * - top's LEF ``SIZE 525.312 BY 227.124``
     - same
     - 1, size 525.312 x 227.124 against 525.312 x 226.800
   * - fast view in place of the top's slow view
     - ``HANDOFF_CHECK_PARTS=views``
     - 1, port slack 468.59 ps (setup) and 407.72 ps (hold) apart
   * - one ``BUFx2_ASAP7_75t_R`` taken out of the top's netlist
     - ``HANDOFF_CHECK_PARTS=netlists``
     - 1, 36,154 cells against 36,155
   * - rectangle input budget 470 changed to 500 ps in ``aln_top.func.sdc``
     - ``HANDOFF_CHECK_PARTS=timing``
     - 1 at TT (+165.38 against +195.29 ps) and FF; SS unchanged, its worst path being internal
   * - no hand-off folder
     - ``HANDOFF=build/handoff-none``
     - 2, ``could not run: no build/handoff-none/aln_tile/aln_tile.v``
   * - sign-off report giving another hash for ``6_final.def``
     - ``make handoff SIGNOFF_RUNS=...``
     - manifest fails: ``build/aln_top/6_final.def has changed since the sign-off run``

::

    FAIL lef_gds: M4 pin shape (0,125.28;0.084,125.304) is only in the GDS
    FAIL lef_gds: M4 pin shape (0,125.328;0.084,125.352) is only in the abstract
    FAIL lef_gds: M4 pin rect_valid is at 0.042 125.340 in the abstract, at 0.042 125.292 in the GDS
    FAIL handoff_check: aln_top Liberty slow: port setup slack, largest difference (ps) 468.59 against < 2.0 307 ports, worst at scan_out[7]
    FAIL handoff_check: aln_top netlist aln_top.v: cells 36154 against 36155

The check script exits 1 and 2 as listed. Make reports these as ``Error 1``
and ``Error 2`` and exits 2 in both cases.

Open and unchecked
------------------

- The notch is free in the abstract so that the image pins can be reached.
  A copy of the abstract with the notch obstructed on M3 failed the read-back
  (``FAIL lef_gds: M3: the abstract obstructs ... inside the notch``, exit 1).
  The read-back of the final abstract (``make handoff-check`` after the
  change) passed with 97 figures, among them the notch free on 9 of 9 layers.
  Its other figures equal those of the first version.
- The GDS is written and read back by KLayout alone. Its bytes are those that
  sign-off's DRC and LVS read, since its hash equals the one in the run's
  report, but no second tool has read it here.
- The top's GDS also holds the placement blockage over the notch and the
  eight fences of the last broadcast stages, on layers 31/0 and 32/0, which
  the stream's technology adds and the kit's layer map does not name.
- The top's views come from the router's own extraction (``6_final.spef``), as
  the tile's do, while the hand-off SPEF is sign-off's. The views were
  compared only with timing on that same extraction, never on sign-off's.
- The hand-off was not used in a chip-level run, and the views were not
  compared with flat timing.
