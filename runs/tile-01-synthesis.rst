tile-01: first synthesis of the tile and the choice of LAGS_H
===============================================================

We synthesized the full tile at the slow corner (SS, 0.63 V, 100 C, 943 ps) with
LVT registers and RVT and SLVT logic, every register kept as the RTL names it.
The architecture sets ``LAGS_H`` after this run to the value in 12 to 16 that
brings the tile nearest its 26,000-cell estimate.

=======  ======  =========  ========
LAGS_H   cells   registers  area um2
=======  ======  =========  ========
16       15,160  3,305      2,229
14       13,346  2,897      1,961
12       11,269  2,489      1,661
=======  ======  =========  ========

The count grows by about 950 cells per step of H, so no value in the range
comes nearer 26,000 than H = 16, which the package keeps. The tile is 58% of
the estimate because each lag maps to about 400 cells of the library's complex
gates (operand, product, accumulator and shadow registers, the 9x8 multiplier
and the 30-bit adder). Nothing was added to reach the estimate. The plan
records the figures.

Other figures of this run: 99.5% of the registers sit behind a clock gate (133
gates, all instantiated in the RTL), and the Vt mix is LVT 36.8%, RVT 53.9%,
SLVT 9.3%.

The H = 14 and H = 12 runs were made on a scratch copy of the package and are
not reproducible from the repository.
