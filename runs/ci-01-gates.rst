ci-01: the CI run and the gates of the placed stages
====================================================

We ran the test command (``.ci/run``, which calls ``make ci``) on a fresh
clone with an empty home folder. It passed in 12 min 6 s on 8 threads:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        15 of 15 items passed, 50 s
    PASS  coverage     3 of 3 items passed, 55 s
    PASS  mutants      2 of 2 items passed, 456 s
    check_floorplan: PASS
    PASS  constrained  19 of 19 items passed, 78 s
    PASS  sdc          20 of 20 items passed, 78 s

The function checks and the layout run side by side. The mutants take most of
the time.

After that run the placed stages of both levels gained their own gates: the
stage stops on a macro outside the core or over another macro and on a supply
pin on no net, and the Makefile fails the stage when its log reports
unconstrained endpoints or a constraint that found no object. The gate was
seen to fail twice:

- A copy of the tile's constraints with ``set_input_delay`` on a port that
  does not exist stopped the tile's placement ("unconstrained endpoints or
  unmatched constraints").
- The top's placement stopped with 16 unconstrained endpoints
  (``scan_out[15:0]``). The tile's slow view had not been read, because the
  Makefile takes the view only if it exists when make starts, and CI built it
  in the same make. The first CI run above had therefore placed the top with
  the tiles as black boxes, with nothing to tell. CI now builds the tile's
  views first and places the top in a make of its own, and the top's
  placement then passed the gate (setup -2.2 ps, TNS -2 ps at SS).

The test command was run again on a fresh clone of commit ``1c4822a``, with
the tile's views of every corner built before the top is placed, and passed
in 12 min 55 s: function checks, both levels through placement, the tile's
equivalence, both floorplan checks and both early sign-off runs.
