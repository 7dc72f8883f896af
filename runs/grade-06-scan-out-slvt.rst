grade-06: the tile's scan outputs on SLVT, and flat timing met at 833 ps
======================================================================

Cause
-----

Flat timing across both levels missed 833 ps at func SS by 9.4 ps at
``scan_out[14]`` (grade-05). The path starts at the last register of tile 7's
second scan chain. Inside the tile, the chain's end meets its own 415 ps output
budget with about 190 ps to spare, so the flow had left both of its cells in
RVT (a BUFx2 and a BUFx3 output buffer). At the top the wire from tile 7 to
the west edge takes 508 ps through 30 BUFx12f repeaters. The tile's timing
view was read against the flat path and agrees with it (398.8 ps in the
model, 401 ps flat), so the miss was not a model error but the sum of two
parts that each met its own budget.

A tighter budget for the tile's scan outputs (660 ps outside) had been tried
in grade-04 and changed the tile's clock tree, which cost the top's
core-to-ring bound 13 ps. This run keeps every budget and the tile's clock tree
as they were.

Fix
---

The grade's tile ECO stage (``flow/aln_tile/eco_1200.tcl``) reads the routed
database, moves the non-sequential cells on the worst path to each scan output
to their SLVT twins, four cells in all, and then runs the common ECO repair. An
ASAP7 cell has the outline and pins of its other-flavour twins, so no wire
moved: the tile's DEF differs from grade-05's only in those four cell names.
The tile's scan outputs gained 31 to 34 ps. The tile's routed database before
the ECO and the top's placed database were byte-equal to grade-05's; the top
was laid out again from clock tree synthesis, routed at +5.4 ps in the router's
timer and needed no ECO repair (45,496 cells).

Timers
------

The port budgets are written with ``-reference_pin`` at the port registers'
clock pins. Sign-off's timer takes the reference's late arrival without
clock reconvergence pessimism removal, and the router's timer, which the
project's flat check uses, takes the early arrival, derated, with it. The
router's reading is 45 to 58 ps more pessimistic on these budgets (for example
``scan_out[14]`` of the hierarchical top, -11.8 ps against +36.8 ps). The flat
check keeps the stricter reading.

Results
-------

``make grade-signoff RECORD=--record THREADS=8`` on that build:

::

  SIGNOFF PASS aln_tile_1200: 27 passed
  SIGNOFF PASS aln_top_1200: 29 passed

The recorded figures changed against grade-05 only at the top (and the tile's
power by 0.07 uW): setup +6.6 ps (+5.8), hold +6.8 ps (+4.8), cell area 5,002.9
um2 (5,026.3), wire 332,116 um (336,923), power 137.2 mW (137.3).

The own checks all passed:

::

  flat_timing func SS: setup WNS +2.9 ps (scan_en to the tiles' ring holding register, a core-to-ring bound)
  flat_timing func FF: hold WNS +6.8 ps
  shares SLVT: 18.0% of 177,346 cells (tile 20.3%, top 9.2%); gating 98.8%; utilization 57.9% / 53.7%
  clock_report: top port registers -7.1 to +6.2 ps of the mean (SS); tile within 7.5 ps
  ir_split: 15.31 mV, 2.43% of 0.63 V
  scan shift, four-state reset, gate check: PASS
  power ratios: idle 4.5% (4.9% from a random start), partial load 54.1% (54.3%), held reset 5.3% (5.3%)

Within 20 ps of failing in the flat design lie ``scan_en`` to the tiles'
ring (+2.9 and +4.5 ps), ``res_ready`` to the unload (+4.5 ps),
``scan_out[6]`` (+6.4 ps), the blur's coefficient products (+15.9 ps and up)
and ``rect_valid`` to the write pointer (+16.3 ps).

The LEF comparison, run with release 1.1's build of release-04 as reference,
found both abstracts equal (69 and 313 pins).

Hand-off read-back
------------------

Two differences of grade-05's read-back were traced:

- ``scan_en`` (slow, 15.4 ps): its worst path from the port ends on the ring
  clock, under a crossing bound that ignores the clock latency, which a timing
  model cannot hold (own 529.54 ps against the model's 653.66 ps for the
  crossing; the same-clock paths read 544.96 ps in both). The read-back now
  reports the same-clock and the crossing slack of a port apart and lists the
  crossings as not compared.
- ``rect_valid`` (7.7, 6.0 and 4.3 ps at the three corners): the router's timing
  model leaves out the worst path, which runs through the output-to-output arc
  CON to SN of a full adder; the model equals the second worst endpoint (the
  write pointer, 481.27 ps). This is a weakness of the model writer, listed as
  open where the read-back still fails on it.

This run's build was lost with its machine before the hand-off read-back and
the DRC coverage on it were finished; grade-07 built the same commit again.
