Runs 061 to 064: the first layouts of the replay controller's mends
===================================================================

Commit 24772a3 mends three faults of the replay controller (a time-out
go-back that resent acknowledged flits and a time-out in a slot in which
``acked`` moved, the old credit after a peer restart, and a stall with
scrubbing disabled). These runs laid its RTL out with release 1.1's flow and
found two things to change in the flow: an ECO round for the host credit
path, and a die that had grown by 1 um. Run 065 (its own record) took both.

Run 061: the main flow
----------------------

A clean clone of 24772a3 ran ``make signoff NUM_THREADS=8`` from 18:12 on
2026-12-24.

* Synthesis: 37,169 logic cells (37,049 before the mends) and 747,090 um2 of
  cells with their scan flops (745,325 um2).
* The place stage missed setup by 0.385 ns on six endpoints,
  ``u_host.granted[2]`` to ``granted[7]``, against +0.400 ns in release 1.1's
  run 055. This is the host credit path: from the voted lanes' copies through
  ``build_places_free`` into the grant compare and the ``granted`` count. It
  was the worst path in runs 002, 003, 028, 034, 042 and 045 as well.
* Global routes without overflow (0 and 0); 0 detailed route violations.
* Routed database before the ECO rounds (route-timing stage, the flow's
  extraction): setup -0.473 ns (the same six endpoints), hold -0.129 ns
  (fast corner, scan inputs and SRAM BIST inputs).
* Read from the routed path: about 7.7 ns of data path, of which about 1.5 ns
  is a chain of twelve ``sg13g2_buf_16`` wire repeaters over about 950 um of
  routed wire, from (1503, 1334) to (577, 1334) um, between the link control
  and the host port. The capture registers were already clocked 0.66 ns
  late by the tree's and the global route's skew steps, and the paths out of
  them had 2.2 to 2.6 ns to spare (an OpenSTA session on the routed database
  with the route-timing stage's slow extraction).
* ECO round 1 (functional, slow) delayed 24 clock pins on 10 leaf nets
  (skew) and repaired setup to -0.182 ns on its own extraction.

The run was stopped in its third ECO round.

Run 062: a second placement
---------------------------

``make final NUM_THREADS=4 GPL_DENSITY=0.62`` in a clone of its own, beside
run 061. The place stage missed setup by 0.922 ns and the routed database by
0.670 ns, on the same path (``granted[6]``), with hold at -0.055 ns. A
placement change alone was therefore not taken, and the run was stopped in
its first ECO round.

Run 063: a second slow round
----------------------------

Commit 76a2f15 adds a second ECO round at the slow corner (skew, setup,
hold) after the first. Run 061's clone was updated to it and continued with
``make signoff NUM_THREADS=8``: every stage to the route and the first ECO
round were kept (their keys had not changed).

* Round 2 entered at -0.136 ns on its extraction, delayed 6 clock pins on 3
  leaf nets (the ``granted`` registers) and left +0.165 ns.
* Round 3 (functional, fast) added 139 hold buffers (35 in run 055), and
  round 4 (scan, fast) 17. ``mend_hold`` placed no delay cell.
* Final database, flow: setup +0.226 ns, hold +0.071 ns.

Its sign-off (``signoff run ... --record``, started by hand once the GDS was
written, 20:46 to 21:40) ended ``SIGNOFF FAIL orizaba (not signed off): 27
passed; failed: goals; open: routing``. Slack passed 60 of 60 (setup
+0.22616 ns, hold +0.070964 ns), electrical, clocks (clock slew 90.6 ps),
IR drop (VSS 0.582%, VDD 0.509%), DRC, LVS, antennas, equivalence, gate-level
simulation, crossings, bench, coverage and mutants passed; power was
112.24 mW. The goal that failed was the die: 5,861,241 um2, a 2421 um die,
against at most 5,856,400. The floorplan sizes the L at 52% of the
synthesized cells and the SRAMs, and the 1,765 um2 of cells that the mends
added made a 1680.96 um core. Our own checks passed (electromigration
0.654). Its figures in ``runs/signoff.csv`` were not kept.

Commit 2697cdb holds the die at the specification's 2420 um: the core keeps
the box that the die leaves, 1680.00 x 1678.32 um (the L of the RTL freeze),
at 52.1%.

Run 064
-------

A clean clone of 76a2f15 (``make signoff NUM_THREADS=8``), started beside
run 063. A ``pkill`` meant for run 063's sign-off also ended it in its
global-route stage at 20:45; it was resumed in the same clone and stopped for
good once run 063's die area was seen, since it builds the same 2421 um die.

Not run
-------

* The sign-off was not run on runs 061, 062 and 064.
