grade-04: the tile's scan outputs at 660 ps, not taken
======================================================

To close the flat miss of grade-03 at ``scan_out[14]`` (-9.4 ps), the tile's
scan outputs got 660 ps outside in place of the broadcast's 415 ps: the top's
side of a chain's end needs up to 500 ps of repeated wire from the east tiles
to the west edge, 100 ps at the port and the 60 ps skew allowance.

The tile met it, and its scan outputs became its worst paths (+13.8 ps in the
flow, 19 ps shorter than before). But the tile was placed anew, and its clock
tree came out 17 ps longer (227 against 210 ps at its earliest register, SS).
The top's tree, which balances the tiles' clock pins against that insertion,
raised the mean clock arrival of the top's registers from 435 to about 480 ps.
The top's port budgets count from that mean, and so does the start of the
core-to-ring crossing, which must reach the ring's scan flops within one
period:

::

  grade-03  6_final: setup slack +0.4 ps (flow), hold +4.4 ps
  grade-04  6_final: setup slack -13.0 ps, tns -275 ps
            scan_en to u_ring.holding[25] SE: input external delay 628.4 ps, arrival 802.0, required 789.0

A buffer of its own for the ring's 116 scan enable pins, on the port's net
beside the ring, made it worse (-46 ps): the second repair after the clock
tree buffered that net again, and the mean arrival rose further. Both changes
were taken back, and the grade keeps grade-03's tile and top. The flat miss at
``scan_out[14]`` stays open in ``signoff/pending``.

Not run: sign-off of either variant; the figures are the flow's.
