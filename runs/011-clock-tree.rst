Clock tree
==========

The tree is built by ``clock_tree_synthesis`` from the roots of the written
plan in ``cts.tcl``: the ``core_clk`` pad for the core registers, the SRAMs,
both dividers and the test clock muxes; the receive clock pads through their
test clock muxes; and the dividers through the transmit clock muxes. Leaves are
clustered by eight at most (the kit's fanout limit of 8 binds clock nets too).

Depth of the register tree
--------------------------

With the trunk buffered every 100 um the register tree of ``core_clk`` was 15
to 16 buffers deep (``Path depth 15 - 16``) and the registers' arrival at the
slow corner was about 3.2 ns. At 200 um it is 9 to 10 deep and the mean
arrival is 2.61 ns::

    [INFO CTS-0098] Clock net "core_clk_core_regs"
    [INFO CTS-0099]  Sinks 6274
    [INFO CTS-0100]  Leaf buffers 1097
    [INFO CTS-0102]  Path depth 9 - 10

SRAM clocks
-----------

The tree builder gives the SRAM clock pins a tree of their own, three buffers
deep, and its latency balancing inserted nothing (``CTS-0036 inserted 0 delay
buffers``). The SRAMs were clocked 1.39 to 1.60 ns at the slow corner against
the registers' 2.61 ns, which costs every write path a nanosecond of setup. The
flow now puts ``sg13g2_dlygate4sd1_1`` cells in front of each SRAM clock pin
until it is within 0.25 ns of the registers' mean arrival
(``build/orizaba/cts/sram_clocks.rpt``):

============================== ============ ============ ===========
pin                            before       delay cells  after
============================== ============ ============ ===========
replay bank 0 ``A_CLK``        1.509 ns     1            2.369 ns
replay bank 1 ``A_BIST_CLK``   1.391 ns     3            2.436 ns
receive bank 0 ``A_CLK``       1.550 ns     2            2.483 ns
(all twelve pins)              1.39 to 1.60 1 to 3       2.37 to 2.52
============================== ============ ============ ===========

Repair after the tree
---------------------

The constraints are read again with ``clock_tree_built`` set, which makes every
clock propagated, and setup and then hold are repaired at all three corners in
one session. Setup repair left five endpoints (worst -0.474 ns at a transmit
register's scan input, timed from ``core_clk``), and hold repair stopped at the
forwarded-clock outputs::

    final |  25 |  57 |  0 |  +1.0% |  -5.189 | -122.347 | host_tx_frame
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

With all corners loaded in one session, the forwarded clocks get the slow
corner's latency at the fast one as well, so those figures are not real. In a
session with only the fast corner loaded (as sign-off times) the same database
gives:

================================ ================= ===================
check                            all corners       fast corner alone
================================ ================= ===================
``host_tx_frame`` output hold     -5.19 ns          -0.34 ns
``link_tx_frame`` output hold     -5.05 ns          -0.33 ns
transmit register ``D`` hold      -1.56 ns          met (+0.17 at SCD)
transmit register ``SCD`` setup   -0.47 ns (slow)   +1.36 ns (slow)
================================ ================= ===================

The remaining output hold miss is real: the 16 mA pad rises in 2.00 ns and
falls in 1.46 ns into 10 pF at the fast corner, so a falling data bit leaves
its pin before the rising forwarded clock. With 5.3 ns of setup slack on those
outputs at the slow corner, the global-route stage puts two
``sg13g2_dlygate4sd3_1`` cells in front of each transmit data and frame pad and
leaves the output hold checks out of its own repair.

In the scan mode the reset bypass failed its 7.5 ns bound by 2.75 ns, through
a ``sg13g2_nand2_1`` driving 0.41 pF with a 4.1 ns slew, a path that the
functional mode does not time. The scan-mode session after the tree now runs
``repair_design`` and setup repair as well as the shift-path hold repair.
