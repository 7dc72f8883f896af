release-02: closure and release 1.0
===================================

This is the closure run. We cloned commit ``975c0df`` into a fresh folder
beside the working checkout, so that sign-off found the locked limits and
compared them, linked its ``build/`` to an empty folder, and ran with an
empty HOME::

    make signoff RECORD=--record THREADS=8

The make rebuilt both levels from synthesis to GDS, the ECO stages included,
ran ``signoff run`` on the tile and then on the top, and ran the project's
own checks. It took 83 minutes and ended without an error. Both levels gave
SIGNOFF PASS, and every own check passed::

    SIGNOFF PASS aln_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aln_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the same build we then ran the release bars on both levels, each with
its own ``--out``, the tile first::

    signoff run signoff/aln_tile.toml --release -j 8 --out build/release/aln_tile
    signoff run signoff/aln_top.toml --release -j 8 --out build/release/aln_top

Both passed every bar, the record check among them, which compared the
figures with those that the first run had just written::

    SIGNOFF PASS aln_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS aln_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures went to ``runs/signoff.csv``, and the printed summaries of the
two sign-off runs are kept in ``signoff-excerpts/release-02.txt``. Release 1.0
is this commit and this build.

What changed since release-01
-----------------------------

- The tile has a testbench of its own (bench-04). It catches all 20 control
  mutants, so the tile's run passes, and with it the top's levels check.
  Both pending rows are gone, and ``signoff/pending`` is empty.
- The tile's power now comes from its own testbench's full load, 7.73 mW
  against 6.46 mW from the top's workload. The top counts each tile at that
  figure, so its power and drop rose (117.9 mW, VDD 12.2 mV against 10.2 mV).
- The limits are the new locked ones, with a die-area goal per level and
  cell ceilings at twice each estimate. Both goals pass.
- The floorplans take the frozen outline as fixed figures (outline-01), and
  both levels have an ECO stage, which found nothing to fix here (eco-01):

  ::

    5_eco: nothing to fix, slow setup 36.1 ps hold 28.1 ps, fast setup 222.9 ps hold 8.8 ps, no slew, capacitance or fanout violation; no cell changed, no net rerouted
    5_eco: nothing to fix, slow setup 37.5 ps hold 28.1 ps, fast setup 242.3 ps hold 8.8 ps, no slew, capacitance or fanout violation; no cell changed, no net rerouted

- The layouts of both levels are those of release-01. Their stage summaries
  agree to the digit, and the timing figures below are the same.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - aln_tile
     - aln_top
   * - setup slack, SS / TT / FF (ps)
     - +43.0 / +176.0 / +222.1
     - +45.0 / +195.3 / +251.7
   * - hold slack, SS / TT / FF (ps)
     - +27.0 / +14.5 / +8.2
     - +28.1 / +15.7 / +9.2
   * - clock latency and skew (ps)
     - 212.5, 13.2
     - 476.6, 42.2
   * - port-register skew, sign-off (ps)
     - 8.4
     - 29.4 (limit 47.2)
   * - static drop, VDD / VSS
     - 2.70 / 3.16 mV
     - 12.2 / 10.7 mV (estimate)
   * - power, sign-off's workload at TT
     - 7.73 mW
     - 117.9 mW (estimate), 109.7 of it in the tiles and SRAMs
   * - DRC
     - clean on 36 of 50 windows
     - clean on 244 of 1,219 windows
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 28 of 30 / 15 of 20
   * - lines and branches covered
     - 100% / 100%
     - 100% / 100%
   * - testbench time, twelve or seven runs
     - 1.9 s
     - 36.5 s
   * - utilization, final
     - 61.2%
     - 45.3%

The DRC deck samples windows of the die, as its note says (``--seed draws
others``). Markers in rules that stock blocks break too are not judged
(8,966 in the tile, 120,119 at the top). The SRAMs have no layout and enter
as their LEF pins.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - flat timing, func
     - setup +42.4 ps (SS), hold +8.2 ps (FF)
     - PASS
   * - shares
     - 98.8% of registers gated, 9.1% SLVT (tile 9.1%, top 8.8%), 57.9% and
       53.6% utilization entering placement
     - PASS
   * - clock report
     - port registers within 8.1 ps (tile) and 9.3 ps (top) of the mean at SS
     - PASS
   * - IR split, of 0.63 V
     - tile 3.16 mV (0.50%) + top 12.21 mV (1.94%) = 15.37 mV (2.44%)
     - PASS
   * - scan shift
     - 20 chains, 16 of them in the tiles, every flop in a chain
     - PASS
   * - four-state reset
     - 6 runs on RTL and the synthesized netlists, 0 unknown outputs
     - PASS
   * - power ratios, four states (TT)
     - idle 4.7% (3.27 of 69.87 mW), partial load 54.2% (37.90 of 69.87 mW)
     - PASS
   * - power ratios, random two-state start (TT)
     - idle 4.9% (3.42 of 69.89 mW), partial load 54.3% (37.97 of 69.89 mW)
     - PASS

In four states 65.3% of the nets stay unknown for part of the idle window and
31.2% in partial load. From a random two-state start none do, and the ratios
move by 0.2 and 0.1 points, since those nets sit behind stopped clocks. With
every unknown net toggling once a cycle instead, which none behind a stopped
clock can do, idle would read 188.8% and partial load 140.5%. These bounds
are printed and not judged.

Hand-off
--------

``make handoff handoff-check THREADS=4`` on the same build took 9 minutes
and passed with 97 figures, each view read back by a tool other than the one
that wrote it, as in handoff-01:

::

    manifest: build/handoff/aln_top/manifest.tsv, 12 files at 975c0df8aeaa-dirty, sign-off run build/signoff/aln_top (PASS)
    handoff_check: PASS, 97 figures in build/handoff/check/summary.tsv

- The abstracts carry 69 pins (tile) and 313 (top) by name and place, and
  the top's leaves the notch free on 9 of 9 layers with no GDS shape in it.
- Each Liberty view times the ports within 0.31 ps (tile) and 0.97 ps (top,
  slow corner) of the level's own timing. The top's two reset ports are
  listed and not compared, because their bound ignores the clock latency,
  which a timing model cannot.
- The manifests mark the tree as dirty. The run's ``--record`` rewrote
  ``runs/signoff.csv``, and the flow redrew the routed tile's picture, and no
  other file differed from the commit.

Not run or not judged
---------------------

- The DRC deck ran on a sample of windows at each level, and no other deck
  was run on the GDS.
- Power is at TT only, and the top's power and drop rest on the SRAMs'
  typical views and on our own bump map.
- The top's mutants 29 and 93, outside the tiles, survive as in release-01.
  The top passes its bar of 70% with 15 of 20.
- The TT corner was not timed flat.
