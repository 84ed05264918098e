Run 042: placement at the slow corner alone (not in 1.0)
=======================================================

CI took 28:20 at 15 threads on commit 15ab8ee, and its flow lane sets that
time: the place stage alone took 21.5 minutes in run 041, most of it in
``repair_design`` with the three corners loaded, on one thread. Run 042 tries
the place stage with the slow corner alone, as every later repair session
already loads one corner. It is commit adfab20 on the branch place-slow (d421fb1 with
``flow/flow.mk`` and ``flow/scripts/place.tcl`` changed and
``flow/scripts/place_hold.tcl`` added), built with ``make gds NUM_THREADS=8``
from an empty build folder, from 01:02:55 beside run 041, at a lower
scheduling priority (``nice -n 19``).

Before the run, the place stage's script alone was run on run 040's
floorplan with the slow corner loaded: ``repair_design`` took 463 s and
inserted 9,088 buffers in 2,349 nets, against 9,093 with the three corners,
so the database is not the same as run 040's.

Placement and CI steps
----------------------

================================= ==================== ====================
figure                            run 041 (1.0)        run 042
================================= ==================== ====================
place stage                       21.5 minutes         10.1 minutes
setup at placement (slow, ideal)  -0.123 ns            -0.144 ns
first global route overflow       10 and 78            10 and 80
================================= ==================== ====================

On run 042's scanned placement, the CI's two steps that read it pass:
``signoff run signoff/orizaba.toml -j 4 --early`` (``SIGNOFF PARTIAL``, 4
passed, as in CI) and the floorplan check (16 chains, 6,576 scan flops).
With the stage at 10.1 minutes, the flow lane of CI would take about 17
minutes at the times of commit 15ab8ee's CI run (an estimate from the stage
times, not a CI run).

Closure
-------

The changed placement reaches the ECO rounds further from closure than runs
040 and 041:

=============================================== ==================== ====================
worst slack entering the round (ns)             run 041              run 042
=============================================== ==================== ====================
round 1, BIST mode, slow corner, setup          -1.015               -1.422
round 4, functional mode, slow corner, setup    -0.742               -1.156
round 5, functional mode, slow corner, setup    -0.259               -0.510
round 8, functional mode, slow corner, setup    +0.046               -0.148
final database, slow corner, setup              +0.046               -0.137
=============================================== ==================== ====================

Entering round 4, the worst paths of run 042 end at the scrub capture
registers (``u_scrub.capture``, -1.16 ns, against -0.57 ns in run 041), which
take the replay SRAMs' read data. The rounds brought run 042 to -0.51 ns
entering round 5 and to -0.148 ns entering round 8, which repairs electrical limits
and hold but not setup, and the final database missed setup at the slow
corner by 0.137 ns (total -0.259 ns) on three endpoints, the host port's
``granted[5]`` to ``granted[7]`` registers. Hold (+0.051 ns at the fast
corner) and the fast corner's setup (+1.419 ns) were met, and detailed
routing ended with 0 violations after the route and after each ECO route.
The sign-off was not run on it.

The change is therefore not in release 1.0, and CI stays above 20 minutes
there. It needs the ECO rounds to be judged again on the new placement, and a
whole sign-off, before it can land.
