Run 054: hold before routing, and the ECO rounds' fanout, clock slew and synchronizer hold
=========================================================================================

Run 049's routed database missed hold by 0.243 ns at the slow corner before
any ECO round, and its sign-off failed the clock check (152.9 ps of clock slew
at three host capture FIFO registers, typical corner). The ECO rounds of commit
fd0eb4f, run by hand on its routes, then left setup at +0.13 ns and fast hold
at +0.04 ns. Run 054 found the causes and judged the fixes of commit d2db6a7
in three parts, each in a build folder of its own, from run 049's databases
(whose global placement, place, scan and clock tree stages the release run 055
later rebuilt byte for byte).

Part A: the ECO rounds on run 049's routes
-------------------------------------------

Recovery into the host's read registers (``u_core.u_host.read_value[28]``
and ``read_address``) read +1.64 ns on run 049's routed database and +0.13 ns
after the rounds. The path runs from the functional reset synchronizer
through the reset distribution, and after the rounds it held two new
``sg13g2_buf_2`` (``fanout19144``, ``fanout19247``, 0.82 ns of slew) that the
first round's electrical repair had put under ``place12332``. That driver has
eight loads, but the resizer read twelve: on a routed database the timer counts
the pins of the antenna diodes (``sg13g2_antennanp``) that the route stage's
antenna repair added, four of them on that net. Nine drivers read over the
fanout limit of 8 so (up to 15); the sign-off, on the same design, read no
driver over 8.

The first round's electrical repair now runs with the diodes off their nets
(``detach_antenna_diodes`` in ``eco_repair.tcl``; 167 diodes in the first
round), and found no fanout violation. The rounds were run again by hand on
run 049's routes, at 8 threads, with those steps and with ``synchold`` (a
later clock for a synchronizer's first stage where hold into its second stage
is under the margin; ``skew.tcl``):

================================== ===================== =====================
figure                             fd0eb4f's rounds      with the diodes off
================================== ===================== =====================
setup, slow (flow)                 +0.126 ns (recovery)  +0.396 ns
hold, slow / fast (flow)           +0.065 / +0.038 ns    +0.068 / +0.040 ns
sign-off timing (``--only timing``) not run              7 of 8 pass; clocks
                                                         fail: 153.63 ps at
                                                         three host FIFO
                                                         registers (typical)
sign-off fanout, worst             not run               8 (``place12513``)
================================== ===================== =====================

The ``synchold`` step found only one first stage in the second round and none
in the third. It looked the endpoint's net up in the database by the timer's
name, and a name with an index (``u_read_pointer_sync.stage1[4]``) needs
escaping there; through ``sta::sta_to_db_net`` it found both first stages
(``stage1[4]`` and ``stage1[2]`` of the host beat FIFO's read-pointer
synchronizer) on the second round's database in the scan mode. That fix is in
commit d2db6a7.

The clock slew miss is the leaf net ``clknet_5_18__leaf_u_core.host_rx_clock``,
whose ``sg13g2_buf_16`` stands at (828, 1268) um with six FIFO registers about
400 um west of it, on 0.353 pF of wire. The flow's slow extraction read
0.2046 ns at ``memory[9][4]``'s clock pin where the sign-off read 153.63 ps at
the typical corner. A new step, ``clockslew``, gives the register clock pins
over 0.18 ns at the slow corner a repeater at their middle; in a session on
this database it found eight pins on two leaf nets.

Part B: the global-route stage's hold repair
--------------------------------------------

Run 049's routed database missed hold at the SRAM data inputs (replay bank
1's ``A_DIN[50]``: -0.243 ns at the slow corner, -0.11 ns at the fast one),
which the global-route stage had repaired to 0.1 ns on placement estimates.
The SRAMs' clock pins are at the end of routed wires round the column (0.22 pF
on ``A_DIN[50]``'s bank), so their clocks arrive later once routed. The stage
now repairs hold with a hold uncertainty of 0.35 ns at the six SRAM clock pins
(0.3 ns over the constraints' 0.05 ns), and repairs the scan mode's hold at the
fast corner too, in a session of its own: a shift path into
``u_host.u_capture.capture_data[0]`` missed by 0.07 ns on run 049's routes,
and no stage before routing repaired the scan mode at the fast corner.

The global-route stage of commit d2db6a7 and the route stage ran by hand on
run 049's clock-tree database at 4 threads (``t-grt.sh``, not committed):

================================== ===================== =====================
figure                             run 049               run 054, part B
================================== ===================== =====================
hold buffers, slow / fast / scan   29 / 65 / none        202 / 410 / 6
global route overflow, both routes 0 / 0                 0 / 0
detailed route violations          0                     0
routed, before ECO: setup, slow    +0.392 ns             +0.298 ns
routed, before ECO: hold, worst    -0.243 ns (slow)      +0.007 ns (every mode
                                                         and corner)
================================== ===================== =====================

The figures before ECO are the route-timing stage's: the flow's extraction,
scaled as the sign-off scales it, one mode and corner a session.

Part C: the three ECO rounds of commit d2db6a7 on part B's routes
-----------------------------------------------------------------

The rounds of ``ECO_ROUNDS`` (``func:slow:sramnets+clockslew+sizeup+design+skew+setup+hold``,
``func:fast:detours+rails+design+sizeup+synchold+hold``, ``scan:fast:synchold+hold``)
ran by hand at 8 threads on part B's routed database, in 27 minutes, then the
final stage's ``final.tcl`` and ``final_timing.tcl`` at 4 threads, and
``signoff run --only timing`` with its own ``--out`` in a scratch clone:

* first round: two clock repeaters (eight pins on two leaf nets), 169 diodes
  off their nets during electrical repair (117 slew violations, 42 buffers,
  no fanout violation), no late clocks, setup already over the margin, two
  hold buffers;
* second round: one clock sink moved (detours), two clock buffers moved off
  over-budget rail sections (110.6 and 102.4 uA before, none over after),
  two first stages delayed (synchold), 35 hold buffers;
* third round: no first stage under the margin, one hold buffer.

Flow: setup +0.299 ns, hold +0.215 ns at the slow corner and +0.076 ns at the
fast one. Sign-off timing: 8 of 8 checks pass (``SIGNOFF PARTIAL``, as with
any ``--only``): setup +0.29857 ns, hold +0.076214 ns over every mode and
corner, no slew, capacitance or fanout violation (worst fanout 8), clock slew
83.71 ps at the typical corner (0 of 6,650 pins over 150 ps).

These parts judged the scripts; the release run (run 055) is the build of
commit d2db6a7 from a clean clone at 8 threads, whose global route runs at 8
threads where part B ran at 4.
