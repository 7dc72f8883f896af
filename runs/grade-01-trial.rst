grade-01: the 1.2 GHz grade, trial at 833 ps
============================================

Release 1.1's sources were synthesized and laid out with the released flow at
833 ps, with scan, clock gates, 5% OCV and 30 ps of setup uncertainty in, to
find what the faster clock costs before any change.

Synthesis
---------

Mapped for 833 ps, the tile grew by 95 um2 of cells and entered placement at
60.2%, above the band that ends at 59% (*Dresden-ALN plan*, section
Utilization). Mapped for 900 ps it entered at 58.8%, and mapped for release
1.x's 943 ps at 57.9%. Each of the three closed 833 ps in layout (routed setup
+33.4, +31.1 and +36.4 ps in the flow), so the clock is met by cell flavour and
sizing in layout and not by synthesis. The grade maps the tile at 943 ps, which
gives release 1.1's tile netlist again, and the top at 833 ps, which enters
placement at 54.0%.

==========================  =============================  ==============================
entering placement          aln_tile                       aln_top
==========================  =============================  ==============================
synthesis target            943 ps                         833 ps
cells                       15,168                         19,912 (19,306 in release 1.0)
LVT / RVT / SLVT            37.5 / 53.0 / 9.5%             42.8 / 47.8 / 9.3%
utilization                 57.9%                          54.0%
==========================  =============================  ==============================

Paths at 833 ps
---------------

Placed with ideal clocks, the tile had +2.1 ps and the top -1.7 ps. After the
top's clock tree the worst path was -119 ps, every one of the 20 worst from
``scan_en``: into the ring's scan flops, bounded by the one-period
``set_max_delay`` of the core-to-ring crossing and counted from the port's
arrival 100 ps after the mean clock, and into the tiles' ``scan_en`` pins. The
repair on global routes took the top to -42 ps and the routed top reached
+9.8 ps, +2.4 ps after its ECO stage. The routed top's ten worst paths were
``res_ready``, ``rect_valid`` (+11.1 ps), the blur's coefficient multipliers
(+12.0 ps) and ``scan_en`` (+13.7 ps).

Every flat path within 110 ps of failing at 943 ps in release 1.1 was listed by
``make flat-margin`` on release 1.1's sign-off runs: 4,366 endpoints in 16
classes. Each is a single-cycle path of arithmetic or a wide fan-out, and each
was closed at 833 ps by the repair's choice of flavour, size and buffering, so
no RTL change was made.

==============================================  =========  ======  ==========================================================
class at 943 ps                                 endpoints  slack   cause, and the fix at 833 ps
==============================================  =========  ======  ==========================================================
tile ``pixel_operand`` to ``product``           768        +42.4   9x8 multiply in one stage, a ripple of FAx1 and MAJx2 in
                                                                   LVT and RVT; SLVT on the chain's cells
``u_blur.pair_product`` to ``tap_sum``          8          +44.8   four-operand add with RVT full adders; flavour
``u_blur.coef0..3`` to the products             59         +47.2   a coefficient bit buffered to 13 loads ahead of a 12x9
                                                                   multiply; flavour and buffering
tile ``template_operand`` to ``product``        16         +48.6   the same multiply, an RVT OA332 at its head; sizing
tile ``accumulate_first`` to ``accumulator``    3,466      +49.7   one register per tile selects in every lag, folded into
                                                                   the head of the adder's carry; buffering and flavour
tile ``product`` to ``accumulator``             32         +64.3   the accumulator's carry ripple; flavour
``rect_valid`` to the rasterizer                3          +69.4   470 ps outside and 290 ps of logic; sizing
``u_blur`` index, phase, sums                   13         +75.4   operand selection and the mean's adder; flavour
``scan_en`` to a tile's shift gate              1          +108.9  16 buffers across the die and 148 ps of skew; SLVT
                                                                   buffers in the enable's tree
==============================================  =========  ======  ==========================================================

LVT alone
---------

With SLVT barred from the layout's repair, the tile still met 833 ps
(+38.4 ps routed in the flow), with SLVT at 2.1% of its cells, but by sizing
and buffering: 2,887 um2 of cells after routing against 2,726, a utilization of
67.2% against 63.5%. That capacitance switches in every cycle and adds to the
top's drop, which has under 1 mV to spare at 833 ps, while SLVT's leakage is
small against the tile's dynamic power. The grade keeps the repair's choice of
flavour, which puts SLVT on the worst paths' cells only: 20.3% of the tile's
cells, 65 more a lag than release 1.x's 9.1%, inside the plan's 128.

Pins
----

The first routed tile passed its timing but its abstract did not match release
1.1's: the pin placer had put the ``bc_pixel`` group elsewhere on the north
edge, and the comparison listed 135 differences. The grade now places and fixes
every signal pin from a plan taken from release 1.1's routed layouts, and the
tile's abstract then compared equal.
