grade-03: the tile feed, and a scan output in flat timing
==========================================================

The top's grid gained M6 straps over every tile at a quarter of the rail pitch,
joined to the tile's M5 pins and to M7 (``flow/aln_top/pdn_1200.tcl``), and a
second setup repair with 45 ps in hand after the clock tree
(``flow/aln_top/cts_1200.tcl``). In a trial build the extra straps cost the
top's routed setup about 35 ps against grade-02 before its ECO stage, since the
routes over the tiles had less of M6; the ECO stage and the second repair
brought the flow back to +0.4 ps of setup and +4.4 ps of hold at FF (+2.4 and
+6.0 ps in grade-02).

=========================  ================  =================
top, flow after ECO        grade-02          tile feed
=========================  ================  =================
setup at SS                +2.4 ps           +0.4 ps
hold at FF                 +6.0 ps           +4.4 ps
cells                      45,597            45,762
=========================  ================  =================

The top's sign-off with ``--record`` was stopped in its DRC check, because the
project's flat timing had found a miss by then. Up to that point every check
passed: setup +5.8 ps at SS (the blur's coefficient products), the bench,
mutants, crossings, LVS and the static drop, now 11.54 mV on VDD and 9.85 mV on
VSS, both at tile 5, against 14.62 mV before. The own checks passed on these
layouts: scan shift, the four-state reset run, and the power ratios (idle 4.5%,
partial load 54.2%, held core reset 5.3% of 82.91 mW).

Flat timing across both levels at 833 ps failed at func SS on one endpoint:

::

  flat_timing func SS: setup WNS -9.4 ps TNS -9.4 ps, hold WNS 21.8 ps TNS 0.0 ps
  flat_timing func SS scan pins: setup -9.4 ps (u_tile7/shift_request$_SDFF_PP0_/QN to scan_out[14])

The end of tile 7's second chain leaves the tile 148 ps after its register's
clock and then crosses the top in 30 buffers (507 ps) to its port on the west
edge, which keeps 100 ps outside. The tile's scan outputs had the broadcast's
415 ps outside, which the tile met with 146 ps to spare, so its layout never
sped them up, while the top could not see more than the tile's timing view.
The budget was derived again from the path: the top's side needs up to 500 ps
of wire for the east tiles, 100 ps at the port and the 60 ps skew allowance,
so the tile's scan outputs now have 660 ps outside and the tile's repair
shortens its part (grade-04).
