=========================
Dresden-ALN design review
=========================

The plan was reviewed against the requirements in one round, before design
work, by reviewers who had no part in it. Each reviewer hunted one kind of
failure across the whole design: ordinary operation, limits and mode changes,
and the budgets. They worked by reading and arithmetic, and every finding below
came with a failing case. The plan carries every fix, and no requirement was
eased.

A second reading of the plan, after the RTL freeze, added R14 and R15. Both
cases were then run on the design as it stood.

Tests are the testbench runs, named as in ``+test=NAME``. Layout checks are the
tile placement run and the top placement run, recorded in runs/, and the
floorplan check.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - finding and failing case
     - severity
     - fix in the plan, or reason for none
     - covered by
   * - R1
     - One mean register for two template buffers. The blur of clip n+1 ends
       about 2,600 cycles into the correlation of clip n, so rows 33 to 63 of
       clip n would have the mean of clip n+1 removed. A difference of one
       changes every score.
     - serious
     - A mean register per template buffer, selected with the buffer.
     - ``workload``, consecutive clips whose means differ, bit-exact
   * - R2
     - Shadow capture on the wrong cycle. The operand, product and accumulator
       stages put the last product two cycles after the last compute cycle,
       and the next clip's first product comes H fill cycles later. Capture at
       the last compute cycle loses x = 62 and 63 of row 63, and a lone clip
       never reaches the shadows.
     - serious
     - Clip start and end flags travel with the first and last operands. Each
       accumulator loads the first product of a clip, and the shadows capture
       after the last add.
     - ``workload`` (back-to-back clips) and the last clip of every run,
       which is followed by idle, bit-exact
   * - R3
     - A stalled result stream overwrites shadows. With ``res_ready`` low from
       result k-1 on, clip k+2 is captured into shadows that still hold clip
       k+1 after about 15,000 cycles, and a result is lost although every start
       check passed. Stalling at the shadows instead costs 256 cycles a clip
       and misses 5,160.
     - serious
     - The feeder starts clip m only when the score buffer is free for the
       unload of clip m-1.
     - ``backpressure``, ``res_ready`` low for four clip periods in
       mid-traffic. Every result arrives, in order, bit-exact.
   * - R4
     - Read-modify-write hazard in the rasterizer. With registered read data,
       two 1x1-pixel contacts in one word (x 80 to 96, with y 32 to 48 and y 96
       to 112) both read 0, and the second write erases the first.
     - serious
     - Pipelined read-modify-write with a forward from the previous update to
       the same word, about 2,500 updates a clip.
     - ``raster``, rectangles back to back in one word and in one column,
       bit-exact. The update rate is seen in ``workload``.
   * - R5
     - One clip under two configurations. Stages that switch at the clip they
       start compute clip n-1 in the tiles under the old tile enables and
       search it in the peak fit under the new ones, or search stale shadows of
       tiles that were off.
     - serious
     - A clip takes the configuration pending when its first rectangle is
       accepted and carries that copy through every stage.
     - ``config_change``, full to partial to full load with clips in flight,
       every result under its own clip's configuration
   * - R6
     - Gate enables pass through registers that their own gates stop. A
       disabled tile's enable register behind the tile gate never sees the
       enable return, a tile disabled on the wrong edge keeps adding a frozen
       product, and registers behind a closed gate miss a synchronous reset.
     - serious
     - Every register on a gate's enable path runs on the ungated clock, and
       the synchronized reset forces every gate open.
     - ``config_change`` and ``partial_load``, switched both ways with results
       checked. The four-state reset simulation. The ``partial_load`` activity
       shows the disabled tiles quiet.
   * - R7
     - No clip framing on the input streams. Four 16-bit coordinates fill
       ``rect_data``, so no clip can end and an empty clip cannot be sent.
       After a core reset in mid-window the image writer counts 137 beats off
       for every later window.
     - serious
     - Four 15-bit coordinates and a last-rectangle bit (63). ``img_last`` on
       beat 399, on which the writer realigns. Senders restart at a clip
       boundary after a core reset.
     - ``raster`` (an empty clip), ``realign`` (a core reset at beat 137 of a
       window with the sender going on), ``core_reset`` (a core reset in the
       middle of a clip's rectangles)
   * - R8
     - Port budgets against clock latency. Counted from the clock port, a
       470 ps budget less about 330 ps of insertion delay left too little for
       ``rect_ready``, and an early clock branch for port registers was
       proposed.
     - raised as serious, not a fault as stated
     - Port budgets count from the mean clock arrival at the level's
       registers, so insertion delay cancels. An early branch would break the
       30 ps port-register skew. Port registers stay on the ordinary tree.
     - top placement run and tile placement run, port paths and port-register
       skew
   * - R9
     - A ring reset and ``cfg_load`` on the same first clock flip the toggle
       twice, so the core keeps its old configuration while the ring holds the
       defaults.
     - minor
     - The toggle flips once when either occurs.
     - ``ring_reset``, ``cfg_load`` high on the first ring clock after the
       reset
   * - R10
     - 21-bit blur pass sums wrap for kernels that do not sum to 4,096. All
       coefficients at 4,095 on full coverage give 249 instead of 255.
     - minor
     - 23-bit pass sums (7 x 4,095 x 255 + 2,048 < 2^23).
     - ``kernel``, all coefficients 4,095 on full coverage saturate to 255
   * - R11
     - No result defined with no tile enabled.
     - minor
     - Lag (0, 0), both edge flags, offsets 0, score 0.
     - ``config_change``, a clip with every tile disabled
   * - R12
     - The tile classes did not match the drawing. T4 and T7 lie one tile from
       the feeder, and T1 and T2 further.
     - minor
     - Tiles classed by route length, with T5 and T6 near, T1, T2, T4 and T7 in
       the middle, and T0 and T3 far. Every tile gets the same broadcast
       depth, and its last stage faces the tile's pins.
     - top placement run, placed timing of the broadcast to every tile
   * - R13
     - The north arm, sized by utilization alone (about 102 x 82 um), cannot
       hold six 16.72 x 84 um SRAMs with their pin channels.
     - minor
     - Template SRAMs moved beside the feeder at the crossing. Each arm is
       sized from its macros first.
     - floorplan check, macros legal with halos and pin channels kept
   * - R14
     - A tile disabled for the next clip could lose the previous one. Clip n
       uses all eight tiles and clip n+1 only T0 to T3, with the feeder going
       straight from one to the other. A whole-tile gate on the tile enable
       would stop T4 to T7 while clip n's last products, its shadow capture and
       its 256-cycle read-out were still due, and clip n's peak could then be
       wrong with no flag.
     - serious
     - None needed in the design, which gates the whole tile on any slot,
       product, add, capture or read-out in flight and lets each clip's enables
       travel with its slots. The plan now states that rule.
     - ``config_change``, each half of the tiles dropped directly after a clip
       whose peak lies in it, with the clips back to back
   * - R15
     - Senders could restart at different clips after a core reset. The plan
       asked only for a restart "at a clip boundary". With the rectangle
       stream three clips ahead of the image stream, each sender takes its own
       next boundary, and since nothing carries a clip number every later
       template meets the wrong window with no flag.
     - serious
     - Both senders restart with the same clip, from its first rectangle and
       beat 0 of its window. The block cannot check this, so it is a rule for
       the senders in the interface specification and in the model.
     - ``reset_ahead``, a core reset with the rectangle stream ahead and the
       image sender held by ``img_ready``

One observation came without a failing case. Had the product registers and the
broadcast stages been gated by the tile enable alone, the idle ratio would sit
near the 15% limit. The plan gates every register group by its own activity,
and the ``idle`` run measures the ratio.


Release 1.1
===========

Release 1.1 lets the clock gates stand still in a held core reset
(*Dresden-ALN plan*, section Clock gating and power). The change was reviewed
in one round, by a reader who had no part in it, against the requirements, the
whole plan and the released design's documents and RTL. Every gate and every
register without a reset was traced through a reset, at power-up, in
mid-read-out, at a pending capture and with the tile's reset two cycles late.
No serious fault was found, and the plan carries the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - finding and failing case
     - severity
     - fix in the plan
     - covered by
   * - E1
     - The tile gate was missing from the gates that lose the reset term.
       Nothing behind it has a reset, because the tile's 16 control registers
       run on the ungated clock. Kept open, it clocks the 132 other gates of
       each tile in every reset cycle, and an RTL patch and an ECO script that
       read the list differently fail equivalence.
     - minor
     - All 133 tile gates lose the term. The plan no longer says that the
       control registers take their reset through the tile gate.
     - equivalence and RTL checks of the ECO'd tile (``aln_tile-eco1``)
       against the patched RTL, and the held-reset power run with every tile
       gate closed (runs eco-03 and release-03)
   * - E2
     - The rasterizer's clear writes both coverage SRAMs in every cycle of a
       held reset (``clearing`` is set in reset and
       ``cov_wr_en = stage3_valid | clearing``). Two macros at full access
       take about 5 mW at the plan's 2.5 mW each, an estimate, which is more
       than the standard-cell idle power of release-02. The standard-cell
       target does not see it.
     - minor
     - The clear writes only once the reset has ended, and the clear after
       the reset is unchanged. The SRAMs' power in a held reset is reported.
     - ``core_reset``, ``realign`` and ``reset_ahead``, with ``rect_ready``
       held low through the clear and, in ``core_reset``, an access in the
       first cycle after the reset (bench of ``aln_top-eco1``, release-03).
       The held-reset run counts the SRAM accesses (eco-02 before the change,
       release-03 after it).
   * - E3
     - The top testbench already has twelve runs, the most that sign-off
       takes, so a held-reset run cannot join its list.
     - minor
     - The held-reset run belongs to the project's power check.
     - the power check, which runs it on the final netlists and requires
       ``BENCH PASS`` (eco-02, release-03)
   * - E4
     - In four states the SRAM models' unknown read data, which release 1.0
       loads in every reset cycle, keeps most of the datapath unknown, so the
       figure before the change would count too few toggles.
     - minor
     - Release 1.0's held-reset figure is taken from the random two-state
       start and recorded, not judged.
     - the measurement run on release 1.0, a record only (eco-02)

The plan's section on the 1.2 GHz grade and the grade's limits were reviewed in
one round, by a reader who had no part in them, against the requirements, the
whole plan and the released design's documents, records and constraints, by
reading and arithmetic. One serious fault was found. The multiplier and blur
budgets at 833 ps, the broadcast to the far tiles, the score read-out across the
boundary, the top's registered ports against their budgets (443, 303 and
348 ps left inside), the ring and shift entries, the new split of the drop,
SLVT leakage against the idle and held-reset ratios, the throughput goal and
the locked benches' use of the period were checked and found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - id
     - finding and failing case
     - severity
     - fix in the plan
     - covered by
   * - G1
     - The 1.2 GHz grade's tile has 47 um2 of room in its utilization band
       (57.9% entering placement, the band ends at 59%), about 129 scan flops.
       A carry-save product adds about 16 flops a lag, 500 in the tile: 62.1%
       entering placement, and +0.7 mW a tile takes the top's drop to about
       14.6 mV, over its 2.3%.
     - serious
     - No change adds registers to the tile. The tile is mapped at 943 ps and
       enters placement at 57.9%, and layout closes 833 ps by flavour and
       sizing. No RTL change was needed.
     - the shares check on the grade's tile (57.9%) and the IR split on the
       grade's layouts (grade-02, release-05, release-06)
   * - G2
     - SLVT on whole multiplier and adder cones puts about 270 cells a lag,
       51% of the tile, in SLVT, and about 42% of the whole design, over 28%.
     - minor
     - SLVT only where the repair needs it on the worst paths, at most 28% at
       each level and in all. LVT alone was tried and closes the tile only by
       sizing (grade-01).
     - the shares check at each level and in all (grade-02, grade-07,
       release-05, release-06)
   * - G3
     - Budgets split from the 943 ps period are not derived again.
       ``scan_en`` to the tiles' shift gates had +103.4 ps at 943 ps (flat),
       about -7 ps at 833 ps, and the tile's ``bc_``, ``sc_`` and ``scan_*``
       pin budgets are written for 943 ps.
     - minor
     - Every budget that the project split from the period is derived again
       (*Dresden-ALN plan*, section Budgets at 833 ps), and every flat path
       within 110 ps of failing at 943 ps was listed with its cause and fix.
     - flat timing at 833 ps and both levels' sign-off (grade-01, grade-02,
       grade-07, release-05, release-06)
   * - G4
     - The 256x32 SRAM's 1.14 mW does not follow 1.0 x 1.2 / 1.06 =
       1.132 mW.
     - minor
     - Stated as rounded up, which is conservative.
     - none needed
   * - G5
     - The grade's limits did not bound the one-period crossings and reset
       assertion, so a copied 943 ps bound would pass at 833 ps.
     - minor
     - The top's grade limits set ``max_delay_ns = 0.833``, and the grade's
       constraints bound them at 833 ps in both modes.
     - sign-off's constraint check at the top (grade-02, grade-07,
       release-05, release-06)
