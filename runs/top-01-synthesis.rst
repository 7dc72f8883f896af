top-01: first synthesis of the top
==================================

The top was synthesized with the tile as a black box at SS. Its own logic came
to 19,362 standard cells against the 17,000 estimated, with 5,531 registers
and 153 clock gates (93 from the RTL, 60 inferred). 95.7% of the top's
registers sit behind a gate, and 98.8% over both levels with the tile counted
eight times. The Vt mix is LVT 36.8%, RVT 56.4%, SLVT 6.8%.

The top is 14% over its estimate, mostly in the blur (about 5,000 cells for
sixteen 12x9 multipliers and their window) and in the unload with its peak fit
and divider. The design in all is about 140,600 cells against the
requirements' 225,000, because the tile is 58% of its estimate (tile-01).

The first run showed a fault in our constraints: ``scan_en``, given an input
delay on ``core_clk``, reached the ring's clock gates and was timed against
``ring_clk``'s unrelated edges (-278 ps). The functional constraints now bound
the paths from ``core_clk`` to ``ring_clk`` by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, with the reason written
above them. After that the estimate met 943 ps with 9 ps to spare.
