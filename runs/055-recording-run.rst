Run 055: the build of d2db6a7 that recorded release 1.1's figures
=================================================================

Run 055 cloned the repository at commit d2db6a7 into a new folder with an
empty build folder and ran ``make signoff NUM_THREADS=8`` on 2026-12-24 from
04:08:45 to 06:16:14 (2 h 07 min). The flow reached GDS at 05:29, the
sign-off ran until 06:07, and our own checks ended at 06:16. Its figures were
then recorded (``signoff run --record --only placement,routing,power,slack,constrained,exceptions,size``
with its own ``--out``, in a clone at commit 9ebc424 whose build folder was
run 055's) and committed as ``runs/signoff.csv`` in commit 038c936, the
commit of the release run (run 058).

Verdict
-------

::

    SIGNOFF FAIL orizaba (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults

``record`` failed on the five figures that the flow of release 1.1 moves:
setup slack (+0.29857 ns, recorded +0.046365), power (110.95 mW, recorded
115.86), wire length (3,821,644 um, recorded 4,324,120), cell area (926,133
um2, recorded 938,308) and excepted endpoints (4,160, recorded 4,154; the spare
flops and the new clock cells). ``routing`` is open on the ``tool:`` row
alone (47 bond pads on TopMetal2). Every other check passed, and every one of
our own checks passed.

Stages
------

The synthesized netlist and the floorplan, global placement, place, scan and
clock tree databases are byte for byte those of run 049 (commit ef4ae72's
flow): commit d2db6a7 changes nothing before the global-route stage. The
global-route and route databases are byte for byte those of run 054's part B
(4 threads), and the first ECO round's database that of part C (8 threads).

=============================================== ====================================
figure                                          run 055
=============================================== ====================================
place stage, setup (all corners)                +0.400 ns
scan chains                                     16 of 407 to 421 flops, 21 lockups,
                                                53 spare flops
global route overflow, first / second route     0 / 0
hold buffers at global route, slow / fast /     202 / 410 / 6
scan
detailed route violations                       0
routed, before ECO: setup, slow (flow)          +0.298 ns
routed, before ECO: hold, worst (flow)          +0.007 ns, every mode and corner
ECO round 1 (functional, slow)                  two clock repeaters (eight pins on
                                                two leaf nets), 27 drivers sized up,
                                                169 diodes off during electrical
                                                repair (117 slew violations, 42
                                                buffers, no fanout violation), no
                                                late clocks, 2 hold buffers
ECO round 2 (functional, fast)                  one clock sink moved, two clock
                                                buffers moved off rail sections,
                                                two first stages delayed, 35 hold
                                                buffers
ECO round 3 (scan, fast)                        1 hold buffer
pins left under the hold margin (mend_hold)     none in any round (no RSZ-0064)
final, flow: setup / hold slow / hold fast      +0.299 / +0.215 / +0.076 ns
=============================================== ====================================

The sizeup step of the second round ends with 47 pins over their limits on
the flow's extraction: they are the board-facing pins of the output pads,
which it leaves out and the sign-off does not judge.

Sign-off
--------

* slack 60 of 60: setup +0.298567 ns in the functional and BIST modes at the
  slow corner (+1.470 typical, +1.533 fast), scan +0.912 ns; hold +0.215,
  +0.131 and +0.076 ns in the functional and BIST modes at the slow, typical
  and fast corners, scan +0.151, +0.107 and +0.076 ns; worst hold +0.076214 ns;
* electrical 28 of 28 (no slew, capacitance or fanout miss), clocks 33 of 33
  (clock slew 83.71 ps at the typical corner);
* power 110.95 mW at the typical corner over the workload (clock 26.6 mW,
  pads 40.9 mW); drop VSS 0.603% (7.23 mV) and VDD 0.524% (6.29 mV);
* DRC clean (863 KLayout rules and density, no waiver), LVS 24 of 24,
  antennas clean;
* goals: transmit and receive slots 128, scrub pass 5,457 cycles, die area
  5,856,400 um2.

Own checks: electromigration worst 0.772 of its limit (Metal1, 0 over; run
049 read 0.735 and release 1.0.1 0.871), utilization 52.0% over the L and
59.3% with the final 54,997 cells (926,133 um2), voted copies 60.5 um apart at
least, decoder latency 24 cycles, scan shift on 16 chains of 407 to 421,
BIST 2,571 cycles, reset, capture (51,428 bits compared), scan capture
timing (hold +0.076 ns at the fast corner), routing layers (0 of 813,746
segments above Metal5).
