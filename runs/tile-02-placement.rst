tile-02: the tile through placement
====================================

The tile was floorplanned from its netlist at 58% utilization (core 92.448 x
46.440 um, die 93.528 x 47.520 um, twice as wide as tall so that the broadcast
from the north pin edge stays short), its flops swapped to scan twins, two
chains stitched by location (1,652 and 1,653 flops), and placed with timing
at SS, 5% derates, 30 ps setup uncertainty and ideal clocks.

Two faults showed up and were fixed before the run that we keep:

- ``scan_out`` reached a 234 ps transition at the port. The tile's
  constraints now limit output transitions to 100 ps, which the placement's
  repair meets.
- Sign-off's structure check failed with "2 nets with drivers that can fight:
  scan_out[0], scan_out[1]". The stitch had moved each scan output onto its
  chain's last net and left the synthesized tie cell driving the old net. The
  stitch now removes that net with the cells that fed only it.

===================  =========  =========
figure               first run  kept run
===================  =========  =========
setup WNS            +28.6 ps   +40.6 ps
setup TNS            0          0
hold (ideal clocks)  -9.6 ps    -8.8 ps
cells                --         16,174
utilization          58.8%      58.9%
overflow             0.099      0.099
===================  =========  =========

The worst path is a 9x8 multiplier into its product register (arrival 847 ps,
required 876 ps), so no RTL change was needed. Equivalence of the placed
netlist with the RTL (scan enable held at 0) was proved, and a netlist with one
XNOR changed to XOR was seen to fail. The early sign-off run on the placed DEF
passed lock, placement, exceptions, constrained and sdc (SIGNOFF PARTIAL).

Not run here: the clock tree, hold repair, the fast corner and routing.
