Placement with scan flops, from CI
==================================

The CI run of commit c96448e, from a fresh clone at eight threads, built the
flow through the scan stage: the floorplan swaps the 6,569 registers for scan
flops before the core is sized, and the scan stage stitches 16 chains.

==================================== ===========================
figure                               value
==================================== ===========================
logic cells (synthesis)              37,183
cell area after the scan swap        746,787 um2
core box                             1681.0 x 1682.1 um
die                                  2421 x 2421 um (the core sets it)
utilization over the L               52.1% (54.5% with repair buffers)
setup WNS / TNS (slow, ideal clocks) -0.141 / -0.349 ns
hold WNS (unrepaired)                -0.673 ns
scan chains                          16, 405 to 417 flops, 0 forks
CI time, whole test set              27 minutes
==================================== ===========================

Sizing the core after the swap grew the box by 63 um a side against run 003
and kept the L at 52%. The early sign-off passed lock, sdc, constrained and
exceptions on the stitched database, and the floorplan check now requires 16
chains. The CI set took 27 minutes against the 20 it aims at; the flow to the
scan stage and the mutants are most of it.
