grade-05: sign-off of the 1.2 GHz grade
=======================================

Grade-03's sources were built again to GDS (``make grade-layout``, eight
threads), and both levels were signed off with ``--record``. The final DEF of
the top is byte-equal to that of grade-03's build, and the tile's figures equal
grade-02's.

==========================  ==================  ==================
figure                      ``aln_tile_1200``   ``aln_top_1200``
==========================  ==================  ==================
verdict                     SIGNOFF PASS (27)   SIGNOFF PASS (29)
setup slack, SS / TT / FF   +37.8 / +145.5 /    +5.8 / +108.7 /
                            +193.0 ps           +160.8 ps
hold slack, SS / TT / FF    +27.1 / +15.1 /     +21.8 / +10.8 /
                            +8.9 ps             +4.8 ps
power at TT (sign-off)      9.23 mW             137.3 mW (estimate)
static drop, VDD / VSS      3.60 / 3.78 mV      11.54 / 9.85 mV
clip rate                                       234.4 thousand a second
mutants, all / control                          96.7% / 90%
==========================  ==================  ==================

The top's worst setup paths are the blur's coefficient products (+5.8 ps).
Sign-off's DRC ran on 244 of the top's 1,219 windows, clean.

Own checks on these runs and layouts:

::

  ir_split: tile 3.78 mV, 0.60% (limit 0.7%) + top 11.54 mV, 1.83% (limit 2.3%) = 15.31 mV, 2.43% of 0.63 V, at most 3.0%
  shares SLVT: 18.2% of 177612 cells (tile 20.3%, top 9.9%), target at most 28%
  shares gating: 98.8% of 31971 registers behind a clock gate (tile 99.5% of 3305, top 95.7% of 5531)
  shares utilization entering placement: tile 57.9% (target 58%), top 53.7% (target 54%)
  clock_report aln_top SS core_clk: 326 port registers from -7.2 to +7.0 ps of the mean
  flat_timing func SS: setup WNS -9.4 ps TNS -9.4 ps, hold WNS 21.8 ps
  flat_timing func FF: setup WNS 157.3 ps, hold WNS 4.8 ps
  lef_compare: PASS (69 pins, outline 93.528 x 47.52 um)
  lef_compare: PASS (313 pins, outline 525.312 x 226.8 um)

Every own check passed but flat timing, which misses at ``scan_out[14]`` by
9.4 ps (grade-03, grade-04), and stays listed in ``signoff/pending``. Within
20 ps of failing in the flat design lie only that port, two more scan outputs
(+1.5 ps), the blur's coefficient products (+5.6 ps and up), one compare in the
unload (+7.4 ps) and ``rect_valid`` (+12.9 ps); the 4,366 endpoints of the
tiles' multipliers and accumulators that were within 110 ps at 943 ps all have
more. The scan shift, four-state reset, gate check and power ratios ran on the
same netlists in grade-03 and passed. The tile's DRC windows with seeds 1 and 2
held 94.1% of its signal wire (grade-02). The top's full run and seeds 1 and 2
checked windows that hold 83.8% of its signal wire, every one clean, under the
90% needed; more seeds are to come, and the item stands in ``signoff/pending``.

::

  DRC_WINDOWS PASS: 94.1% of the signal wire checked, 90% needed
  DRC_WINDOWS FAIL: 83.8% of the signal wire checked, 90% needed; the 31 unchecked windows with the most wire would reach it
