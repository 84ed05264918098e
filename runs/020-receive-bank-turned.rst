Receive pair moved, and an open rail under the notch
====================================================

The first global routes overflowed across replay bank 3, whose back faced the
open rows between the replay and receive pairs (see the record of the SRAM pin
grid). We moved receive bank 1 down, back to back with replay bank 3, so that
no bank turns its back to open rows. Receive bank 0 stays at the north edge,
and the rest of the west column becomes the receive pair's channel.

Synthesis now keeps the top's ports as buses (``splitnets`` without
``-ports``). The sign-off tool's gate-level simulation had stopped with::

    error synth/build: the synth netlist lacks the RTL's ports link_rx_data, link_tx_data, host_rx_data, host_tx_data

and passed all 12 runs on the synthesized netlist with buses.

Placement on the new floorplan
------------------------------

=========================================== =============== ===============
figure                                      run 015         this run
=========================================== =============== ===============
setup WNS / TNS, slow, ideal clocks         -0.665 / -1.258 -0.069 / -0.464
hold WNS (unrepaired)                       -0.674          -0.681
design area after placement repair          n/a             1,371,439 um2
=========================================== =============== ===============

A drop-analysis probe on the placed database then stopped with::

    [WARNING PSM-0039] Unconnected instance _55096_/VDD at location (1939.643um, 1492.700um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The followpin on the notch's south edge (y = 1493.1 um) ends at the notch's
corner (x = 1490.66 um), so the top row of the east part had no rail to the
grid, only the cells' own abutting rails. The floorplan's check
(``check_power_grid -floorplanning``) passes such a grid, since it has no cells
yet. The power grid script now draws that rail on to the east edge of the
core, and the placement stage runs ``check_power_grid`` on both nets with the
cells placed. The run was stopped at scan stitching and started again from the
floorplan.

The fill band at the notch (see the record of the pin-register fences) later
took the rows away from the notch's edges, and with them the need for that
rail; the power grid script no longer draws it.
