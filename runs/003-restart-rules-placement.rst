Placement after the restart rules
=================================

The RTL with the rules from model checking (commit 4c95da4) went through the
flow to global placement in a CI run from a fresh clone, at six threads.

==================================== ===========================
figure                               value
==================================== ===========================
logic cells                          37,183 (37,137 in run 002)
utilization over the L               52.1%
setup WNS / TNS (slow, ideal clocks) -0.302 / -1.016 ns
hold WNS (unrepaired)                -0.786 ns
==================================== ===========================

The worst endpoints moved to the replay banks' write data::

    u_core.u_link.u_tx.row1_data  ->  u_core.replay_data_in[11]   -0.302
    u_core.u_link.u_tx.row1_data  ->  u_core.replay_data_in[12]   -0.273
    u_core.u_link.u_tx.row1_data  ->  u_core.replay_data_in[125]  -0.061
    u_core.u_link.u_control.u_lane2/copy[2]  ->  u_core.u_host.granted[6]  -0.046

``row1_data`` selects which half of the flit goes to the banks and drives
over 300 loads. Since run 002 it also feeds the byte compare of the
``INJECT`` mask, which sits in front of the same XOR. The path is within the
0.375 ns that placement may miss by, and repair after the clock tree buffers
it. If it stays the worst path after the tree, the mask can be registered at
the start of a build, since both row masks are known then.
