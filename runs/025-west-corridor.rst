West corridor
=============

Run 024's overflow came from nets that went round the SRAM column's west end
through the pad ring, or over the column. This run moved the column 50.4 um
east of the core's west edge and left that corridor without rows from the
south edge to receive bank 1's halo (commit 496bf55, six threads). Nothing
else changed.

=========================================== ================== ==================
figure                                      run 024            this run
=========================================== ================== ==================
placement setup WNS / TNS (slow)            -1.771 / -8.334    -0.108 / -2.728
after the tree, func slow setup / hold      -0.241 / +0.052    +0.046 / +0.12
after the tree, worst of all modes          -0.24 (bist setup) +0.02 (hold)
stray clock sinks moved                     32                 49
scan chains                                 406 to 416 flops,  406 to 417 flops,
                                            20 lockup latches  19 lockup latches
global route overflow, no capacity          896                0
global route overflow, on tracks            129                4
setup / hold WNS before repair              -2.309 / -1.998    -1.454 / -1.928
=========================================== ================== ==================

The four gcells over capacity lie in the corridor beside the upper replay
channel (``doc/orizaba_congestion.png``). The hold repair at the fast corner
then stalled as in run 024, and the stage was started again from the tree
with hold repaired on placement estimates.
