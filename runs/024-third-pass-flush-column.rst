Third pass, column flush with the west edge (to global route)
============================================================

The third pass ran on the frozen RTL at six threads from commit 554dd33,
without fences other than the voted lanes, as in run 021, and with the
fixes that runs 021 to 023 called for: each synchronizer's first stage
followed by its own second stage in the scan chain (25 pairs), stray clock
sinks and the receive test clock taps after the tree, rebuffer chains taken
out before setup repair, two-corner repair at global route, an antenna
margin of 30%, and the TopMetal2 strap offset of 0.5 um.

Placement and clock tree
------------------------

Placement repair left 79 ``rebuffer`` cells strung one after another on a
path from the voted lanes to ``u_core.u_host.read_value[22]``::

    rebuffer6833/X (sg13g2_buf_1)  ...  rebuffer6822/X (sg13g2_buf_1)   2.9 -> 4.5 ns
    u_core.u_host.read_value[22]$_DFFE_PN0P_/D    -1.77 (VIOLATED)

Removing the chains took the placed slack from -1.771 ns to -0.351 ns, and
the tree stage now removes them before each setup repair. After the tree,
32 registers hung on distant branch buffers moved to clock nets near them,
the link and host receive muxes took ``core_clk`` from second-level
buffers 108 um and 223 um away, and one chain head of the host interface got
a delay cell.

=========================================== ==================
figure                                      this run
=========================================== ==================
placement setup WNS / TNS (slow)            -1.771 / -8.334
after the tree, func slow setup / hold      -0.241 / +0.052
after the tree, func fast hold              +0.05
scan slow / fast hold                       +0.04 / +0.05
bist slow setup                             -0.24
scan chains                                 16 of 406 to 416 flops, 20 lockup latches
global route overflow, no capacity          896
global route overflow, on tracks            129
setup / hold WNS before repair              -2.309 (slow) / -1.998 (fast)
=========================================== ==================

Global route
------------

Half of the overflow without capacity (450 gcells) lay in the west pad ring,
where single nets ran 50 gcells each (``net6595``, ``_16457_`` and seven
more, between y 870 and 1420 um), and the other half in upright stripes over
replay banks 2 and 3 (``doc/orizaba_congestion_flush.png``). The nets are
again those between the replay channels and the receive region north of
receive bank 1, which went round the column's west end through the pad ring
as well as over it. The next run leaves a corridor of 50.4 um without rows
between the core's west edge and the column.

Hold repair at the fast corner found 705 endpoints, the worst at a transmit
port register (``u_core.u_scan_out4.functional``, -1.998 ns), where the slow
corner's latency up to the divider stands in the fast corner's clock too.
The repair had not ended after 70 minutes, and a stack of the running
session showed why::

    grt::FastRouteCore::run()
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::updateParasitics()
    rsz::RepairHold::makeHoldDelay(...)

On global-route parasitics each hold buffer started a new global route of
its nets with congestion iterations. The run was stopped, and the stage now
repairs hold on placement estimates after repairing setup on the global
routes. The corridor's run (025) had reached the same point and was started
again from its tree with that change.
