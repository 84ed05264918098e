Repair on global routes
=======================

The global-route stage (``grt.tcl``) was run with 10 congestion iterations and
``-allow_congestion`` (see the record of the failed route). Its overflow
report::

    overflow in gcells without capacity (pin access): 1673
    overflow in gcells with tracks: 210

Timing on the global routes' parasitics, before and after the stage's repair
(all corners in one session, slow corner for setup):

===================================== ============ ============= ==============
step                                  setup WNS    setup TNS     hold WNS
===================================== ============ ============= ==============
after the tree (placement estimate)   -0.474 ns    -3.4 ns       -5.19 ns (a)
global routes, before repair          -5.288 ns    -418.8 ns     -2.21 ns (a)
after ``repair_design``               -2.516 ns    -175.4 ns     n/a
after ``repair_timing -setup``        -0.606 ns    -2.4 ns       -2.21 ns (a)
after ``repair_timing -hold``         n/a          n/a           -1.013 ns (a)
===================================== ============ ============= ==============

(a) transmit registers and forwarded-clock outputs, where the session's mixed
corners give the divided clocks the slow corner's latency at the fast one.

Before repair the worst path (``host_beat_phase`` to
``u_host.u_serializer.beat_index[5]``) drove 0.22 to 0.29 pF from
``sg13g2_inv_1``, ``sg13g2_buf_1`` and ``sg13g2_o21ai_1`` cells with slews of
1.2 to 4.3 ns: the global routes are far longer than the placement estimate,
around the congested SRAM edges. ``repair_design`` (346 resized, 699 buffers)
took most of it back. The six endpoints left after setup repair are transmit
registers' scan inputs, timed from ``core_clk`` into the divided clocks.

Hold repair stopped at the transmit register ``u_scan_out13.functional`` with
two buffers inserted (``RSZ-0064``). The worst endpoint is the corner-mixing
artefact, and the repair gives up on it before it reaches the rest, so real
hold misses behind it are not known from this session. The stage then spent
over 15 minutes in antenna repair (``Inserted 240 diodes`` and the incremental
routes after it).
