SRAM pins off the routing grid
==============================

The detailed-route script was run on a global route of the clock-tree
database (the global-route stage's own run was stopped in its antenna repair,
see the record of the repair on global routes). The router warned, for every
signal pin of three of the six SRAMs::

    [WARNING DRT-0418] Term u_core.u_replay_bank3.u_sram/A_WEN has no pins on routing grid
    [WARNING DRT-0418] Term u_core.u_replay_bank3.u_sram/A_DOUT[62] has no pins on routing grid

=============================== ========================
SRAM                            pins off the grid
=============================== ========================
``u_replay_bank0`` (MX)         157
``u_replay_bank3`` (R0)         157
``u_receive_bank0`` (R0)        157
other three banks               0
=============================== ========================

and its violations stopped falling::

    [INFO DRT-0199]   Number of violations = 16487.
    [INFO DRT-0199]   Number of violations = 4801.
    [INFO DRT-0199]   Number of violations = 3518.
    [INFO DRT-0199]   Number of violations = 1574.
    [INFO DRT-0199]   Number of violations = 1539.
    [INFO DRT-0199]   Number of violations = 1538.
    [INFO DRT-0199]   Number of violations = 1528.

We stopped it there, after 36 minutes.

Diagnosis
---------

Each SRAM signal pin is a 0.26 x 0.26 um square on Metal2 at the pin edge
(``RECT 81.97 0 82.23 0.26`` for ``A_DIN[7]``). The horizontal tracks run at
0.42 um from the die origin, so a pin row is reachable only where a track
crosses those 0.26 um. The floorplan stacked the banks from the core edge by
macro heights, channels and halos, none of them a multiple of 0.42 um, and the
pin rows of the three banks above fell between tracks:

=================== ========= ================ ==================
bank                place y   pin row (um)     nearest tracks
=================== ========= ================ ==================
replay bank 0, MX   370.44    488.96-489.22    488.88 and 489.30
replay bank 3, R0   988.70    988.70-988.96    988.68 and 989.10
receive bank 0, R0  1929.98   1929.98-1930.24  1929.90 and 1930.32
replay bank 1, R0   610.18    610.18-610.44    610.26 (inside)
=================== ========= ================ ==================

Fix
---

``floorplan.tcl`` now moves each bank by the least amount (up from the south,
down from the north, on the 5 nm grid) that puts a track at least 0.06 um
inside its pin row, and the floorplan check allows bank 0 of each kind to stand
less than one track pitch from its core edge. The floorplan stage was run with
the fix and every SRAM signal pin now has a track at least 0.06 um inside it
(344 of 344 connected pins on each bank, by a query of the database). Placement
and scan stitching then ran on it: setup WNS -0.665 ns at placement (ideal
clocks, worst at ``u_host.read_value[22]``), 16 chains of 405 to 416 flops with
20 lockup latches, and the floorplan check passed on every item. The clock tree
and the stages after it were not run on it in the time we had, so its effect on
detailed routing is not yet measured.

Global route with the aligned banks
-----------------------------------

We moved the six banks of the database before global routing to the aligned
places (0.14 to 0.62 um) and routed it again with the same settings and 10
iterations. The overflow did not change (1,878 against 1,883), so the pin grid
was not its cause. Sorted by place, it is almost all on one macro:

================================================ ===========
gcells                                           overflow
================================================ ===========
replay bank 3, vertical, no capacity             1,579
replay bank 3, other                             82
replay bank 2                                    38
outside the SRAMs, with tracks                   123
west of the core (host pads)                     57
================================================ ===========

Replay bank 3 is the only bank whose back faces open logic (the region
between the replay and receive columns, y 1107 to 1686 um) while its pins face
down into the channel below it. Nets between cells that the placer put north
of it and the channel cross the 784 um macro, where Metal2 is blocked and
Metal4 has only the gaps between the macro's own stripes, rather than go round
its east end. This needs a floorplan change: a placement blockage behind bank 3
for the cells of its channel, or the upper replay pair turned so that bank 3
faces north. Neither was tried.
