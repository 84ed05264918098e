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
with hold repaired on placement estimates. Legalizing after that repair, with
the incremental route open, crashed::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     6# dpl::Opendp::updateDbInstLocations()

since the incremental route did not know the hold buffers' nets. The stage
now legalizes and routes the design globally again after the hold repair,
and the third start ran through.

=========================================== ==================
repair at global route (this run)           value
=========================================== ==================
setup, slow, before / after repair          -0.824 / -0.660 (491 endpoints)
hold, fast, on placement estimates          46 endpoints, -1.782 to -0.529
after the second global route               overflow 4 (Metal5), none without
                                            capacity
timing on global routes, slow setup         -0.629 / -81.2 ns
timing on global routes, fast hold          -0.713 / -13.0 ns
=========================================== ==================

The worst hold at the fast corner is the reset removal of the transmit port
registers (``u_core.u_scan_out13.functional/RESET_B``, -0.53 ns) and the
transmit paths, where the slow corner's latency up to the dividers stands in
the fast corner's clocks in a session with both corners.

Detailed route and extracted timing
-----------------------------------

The router's violations by iteration were 14,452, 2,816, 2,184, 32, 1 and
0. Antenna repair then found 20 nets, added 22 diodes and 2 jumpers, and the
second route went 443, 47, 39 and 0. The router's antenna check found no
net after it. Signal wire is 4.34 m with 397,662 vias (run 021: 4.62 m and
403,405). The final stage ran no ECO round.

=========================================== ================ ================
timing on extracted parasitics              run 021          this run
=========================================== ================ ================
setup WNS / TNS, slow                       -3.274 / -175.6  -1.661 / -263.5
hold WNS, slow                              -0.979           -0.301
hold WNS / TNS, fast                        -0.849 / -209.6  -0.217 / -7.9
setup WNS, fast                             +1.500           +1.488
=========================================== ================ ================

The worst setup paths end at the replay write data registers
(``u_core.replay_data_in[77]``, -1.66 ns). Their multiplexer select starts
at ``u_core.link_beat_phase`` and fans out through a weak buffer tree::

    fanout2351/X (sg13g2_buf_8)   12 loads   0.681 pF   6.267 ns
    fanout2089/X (sg13g2_buf_2)    6 loads   slew 0.688 9.002 ns
    fanout2088/X (sg13g2_buf_1)    8 loads   slew 0.493 9.641 ns
    _43053_/Y (sg13g2_a21oi_2)     0.146 pF  slew 0.961 11.137 ns

and the last gate drives 0.146 pF to the register in its channel. At global
routing the same paths read -0.63 ns. Hold misses of 0.15 to 0.22 ns remain
at SRAM data and address inputs and at ``host_tx_data[4]``.

Sign-off
--------

The sign-off ran on this run's final database and GDS without DRC, in 20
minutes at eight jobs (``--only`` every check but ``drc`` and ``record``),
and LVS in a run of its own. ``runs/signoff.csv`` was not recorded again,
since no whole run was made. The verdict line::

    SIGNOFF FAIL orizaba (not signed off): 19 passed; failed: crossings, antenna, ir; open: routing, slack, clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults; not run: drc, lvs, record

Crossings, antennas and the VSS drop failed only because their pending rows
had nothing left to hold, and the rows were removed. Against run 021:

=========================================== ======================= =======================
sign-off item                               run 021                 this run
=========================================== ======================= =======================
setup, func slow                            -3.96 ns, 857 endpoints -2.31 ns, 956 endpoints
hold, worst mode and corner                 -2.45 ns (scan slow)    -0.40 ns (slow)
hold, func fast                             -0.76 ns                -0.17 ns
crossings                                   synchronizer stage1     pass
                                            feeds its chain
antennas                                    2 nets (212, 235)       pass
port skew, scan core_clk                    2.44 ns (1.5 allowed)   pass
port skew, host_rx_clk                      0.70 ns (0.5 allowed)   pass
clock slew                                  1,698 ps                290 ps (lockup gates)
IR drop VSS / VDD                           1.67% / 1.51% (one pad) 0.59% / 0.51%
power                                       111.3 mW                109.0 mW
=========================================== ======================= =======================

LVS, in its own run at two jobs, passed all 24 items in 28 minutes, with the
SRAMs, pads and bond pads as black boxes.

Our own checks on this run all pass but electromigration: worst 1.18 of the
derated limit on 10 Metal1 rail segments (run 021: 3.35 on 379 segments,
2.83 on 86 with the width rules of this pass).

The kit's density deck (``density.drc``), run on its own on this run's GDS
at two threads in 24 minutes, broke no rule: every 800 um window stayed at
25% or more, and over the die Activ reached 39.1%, GatPoly 16.8%, Metal1
42.5%, Metal2 42.3%, Metal3 48.8%, Metal4 47.5%, Metal5 50.0%, TopMetal1
46.0% and TopMetal2 42.1%. ``fill.py`` took 274 s at six threads.
