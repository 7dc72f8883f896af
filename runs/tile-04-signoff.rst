tile-04: full sign-off of the routed tile
=========================================

The routed tile of tile-03 was signed off with every check at SS, TT and FF
in the functional and the shift mode. The run that we keep (18:32, 20
minutes) ends SIGNOFF OPEN: 25 checks pass, seven do not apply, and two are
open on the pending list. The tile is therefore not signed off yet.

::

    PASS  slack        30 of 30 items passed, 211 s
    PASS  clocks       10 of 10 items passed, 468 s
    PASS  drc          3 of 3 items passed, 958 s
    PASS  ir           2 of 2 items passed, 971 s
    OPEN  mutants      1 of 2 items passed, 1160 s
            fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent); ...
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN aln_tile (not signed off): 25 passed; open: mutants, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Four full runs were needed. The first three failed on faults of the flow or of
the sign-off configuration, and the layout itself changed only once, between
the first run and the second.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - failed or open
     - cause and fix
   * - 17:25, 13 min
     - FAIL
     - electrical, and bench, coverage, gatesim, mutants, power, ir as errors
     - Six ports met logic without a buffer (tile-03). The tile's
       configuration named no model for the memories, so the top's bench did
       not build ("Cannot find file containing module: 'fakeram7_256x32'").
       It now lists both memories with their models.
   * - 17:42, 27 min
     - FAIL
     - drc, lvs, mutants
     - The GDS was stale and differed from the database in 79,207 cells
       (tile-03). The mutants caught 15 of 30.
   * - 18:11, 17 min
     - FAIL
     - mutants
     - The design description ran only the workload for the tile, so the
       mutants caught 15 of 30 (10 of 20 in control logic). It now runs all
       eleven runs of the testbench.
   * - 18:32, 20 min
     - OPEN
     - mutants (control), record
     - Both are on the pending list, as below.

The record check failed in the first three runs and stood open in the last,
since ``runs/signoff.csv`` has no row for the tile. The row is written by a run
with ``--record`` once the tile is accepted.

Figures
-------

Timing is sign-off's own, from its extraction of the final DEF with one set of
RC rules for the slow and the fast corner.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func SS
     - +43.0 ps
     - +27.0 ps
   * - func TT
     - +176.0 ps
     - +14.5 ps
   * - func FF
     - +222.1 ps
     - +8.2 ps
   * - shift SS
     - +5,601.9 ps
     - +27.0 ps
   * - shift TT
     - +5,703.0 ps
     - +14.5 ps
   * - shift FF
     - +5,757.8 ps
     - +8.2 ps

The worst setup path at SS is the 9x8 multiplier of lag 2 in row 1
(``pixel_operand[4]`` to ``product[15]``). The worst hold path at every corner
is the scan hop from ``g_row[0].image_shift[93]`` to the scan input of
``g_row[0].g_lag[5].u_lag.pixel_operand[0]``. Output setup at SS is
+161.6 ps on ``sc_score[1]``. 16,988 endpoints are timed, and the constraints
hold one exception.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - clock pins on the tree
     - 3,305
     -
   * - mean clock arrival SS / TT / FF
     - 212.5 / 155.7 / 123.1 ps
     -
   * - clock skew over the registers
     - 13.2 ps
     -
   * - port registers from the mean, SS
     - 8.4 ps
     - 47.15 ps
   * - clock slew at TT
     - 25.4 ps
     - 60 ps
   * - power at TT, workload
     - 6.455 mW
     -
   * - internal / switching / leakage
     - 4.287 / 2.143 / 0.026 mW
     -
   * - clock / sequential / combinational
     - 1.507 / 3.071 / 1.877 mW
     -
   * - energy of the workload run (23,265 ns)
     - 150.2 nJ
     -
   * - static IR drop VDD
     - 0.320% (2.24 mV)
     - 1%
   * - static IR drop VSS
     - 0.377% (2.64 mV)
     - 1%
   * - die / core
     - 93.528 x 47.52 um / 92.448 x 46.44 um
     -
   * - placed cells / cell area / utilization
     - 16,581 / 2,611 um2 / 61.2%
     -
   * - wire / vias
     - 52,730 um / 142,003
     - nothing above M5
   * - router violations / opens / shorts
     - 0 / 0 of 18,056 nets / 0
     -
   * - DRC markers judged
     - 0 (258 rules on 36 of 50 windows)
     -
   * - LVS
     - 0 of 69 ports unlabelled, 0 opens, 0 shorts, every n-well tied
     -
   * - mutants, all / control
     - 28 of 30 (93.3%) / 11 of 20 (55%)
     - 85% / 70%
   * - line / branch coverage
     - 57 of 57 / 8 of 8
     - 90%

The 1% IR limit is the tile's share of the 3% per rail in *Dresden-ALN plan*,
section Power grid and IR drop. The port-register limit is 5% of the period.

The final netlist is proved equal to the synthesized one (3,305 of 3,305
registers, 30 of 30 outputs). Against the RTL, 2,889 registers are proved and
416 of 9,945 compare points, the multiplier products, rest on 64 random runs of
20,000 cycles without a difference. The eleven testbench runs pass at gate
level on the synthesized and the final netlist from three random starts and
from all ones.

Open items
----------

- ``mutants:control``: 11 of 20 mutants in control logic are caught. Eight of
  the nine survivors change the reset term of the clock gates' enable
  (``enable | ~rst_n``), and one holds ``enable_edge`` at 1. The top's bench
  does not carry either to what it checks, so this is a matter of the bench,
  not of the layout.
- ``record``: no row for the tile yet, as above.

Not checked
-----------

- DRC ran on 36 of the die's 50 windows. 8,966 markers lie in eight rules that
  stock blocks break too, and are not judged.
- The kit has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
- Power is at TT only, from a simulation without cell delays, so glitch power
  is left out. IR drop is static, with ideal supplies at the nine M5 pin
  shapes of each rail.
- Equivalence and crossings hold ``scan_en`` at 0, and the scan outputs are
  not compared. The shift mode was not searched for crossings.
- Antenna does not apply (the kit has no antenna rules), and the tile holds no
  macro.
