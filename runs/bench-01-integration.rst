bench-01: first run of the whole RTL
====================================

The testbench's eleven runs were built in the simulator against the complete
RTL for the first time, with the model's expected results. Every run passed
bit-exact on this first integration.

::

    workload: 5 results checked in 29792 cycles
    FIGURE clip_cycles 5122
    FIGURE lags_h 16
    BENCH PASS

The clip period in steady state is 5,122 cycles from result to result, 38
cycles under the 64 x (64 + 16) + 40 = 5,160 that the specification allows.
The feeder runs rows back to back, with a two-cycle gap between clips.

Sign-off's function checks then passed lock and bench, and failed design
once because ``aln_tile`` was missing from the design description's list of
hardened blocks, which was added. Sign-off noted that the runs took 40 s in
all, at its limit for mutants and gate-level runs.
