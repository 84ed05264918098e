Scan chains
===========

Scan is inserted in two steps. The floorplan swaps every register
(``sg13g2_dfrbpq_1``) for its scan twin ``sg13g2_sdfrbpq_1`` before the core
is sized, with the scan enable on the ``scan_en`` pad's output. The scan stage
then stitches 16 chains by location on the placed database. The swap comes
first because the scan twin is 16.80 um wide against 12.96 um, 95,000 um2 over
6,564 registers, which sized after the fact would have put the L at 56%. Each
scan input takes its own flop's output until the chains are stitched, so that
no endpoint is left open in the functional mode.

First stitching
---------------

The first stitching cut the flops into 16 blocks by location and started each
chain on whatever flop lay first in its block. Setup repair after the clock
tree then started from::

    0* |  0 |  0 |  0 |  0 |  0 |  +0.0% |  -3.579 |  -42.6 |  -41.3 |  168 | u_core.replay_data_out\[60\]$_DFF_PN0_/SCD

The scan input pins of ``sg13g2_sdfrbpq_1`` are timed in the functional mode
too. The Liberty condition on the scan data check (``SCE``) does not remove
it, so holding ``scan_en`` at 0 leaves every shift path timed at 7.5 ns. The
chain behind ``replay_data_out[60]`` entered from ``host_rx_data[1]`` straight
into a ``core_clk`` register, a crossing with a 7.5 ns bound that starts after
the pin's 7.5 ns input delay.

Fix
---

Each chain now starts on flops of the receive branch of its own scan input
pins (link chains on ``link_rx_clk`` registers, host chains on ``host_rx_clk``
registers), which are timed against the receive clock like the pins
themselves. The flops of each receive branch are split by height into eight
groups, one for each chain of that side. The rest are cut into 16 blocks of
equal count (four bands, four blocks each), the east eight for the link chains
and the west eight for the host chains. A chain crosses a branch boundary
through a lockup latch (``sg13g2_dllrq_1``, reset tied high) on the launching
branch, and its transmit-branch flops come last, next to the scan output.

========================== ==================== ====================
figure                     first stitching      chains from receive
                                                branches
========================== ==================== ====================
chain lengths              410 to 411           405 to 416
lockup latches             10                   20
worst SCD setup after the  -3.579 ns            +1.36 ns (slow, one
tree, functional mode                           corner loaded)
floorplan check            16 chains            16 chains, 0 forks
========================== ==================== ====================

The floorplan check follows a chain from each flop's ``Q`` through buffers,
delay cells and lockup latches. On the placed database before stitching, where
each scan input takes its own output, it fails as it should::

    FAIL  scan_chains            6564 scan flops in 0 chains (16 planned), 0 forks

No chain ends on a synchronizer's first stage; one (chain 13) starts on one,
which only adds a load on the pin's net. The chains were not yet flushed in
simulation.
