Release 1.1
===========

Release 1.1 is the base for the next chip's ECOs: release 1.0.1's RTL
(frozen at 1083e6d, with 0a55062), floorplan outline, pads, SRAM places and
limits, closed by the main flow with margin, with no global-route overflow
and with spare cells for metal-only changes.

**The chip is not signed off.** As in 1.0 and 1.0.1, one item of the
sign-off stays open, the ``tool:`` row for the top-layer rule in
``signoff/pending``: the rule counts ports as well as wires, and the ports
of this padded chip are its bond pads on TopMetal2. Our own check
``routing_layers`` stands in for it (0 of 813,746 signal segments above
Metal5). Every other check of the sign-off and every one of our own checks
passes on the release run.

Release 1.1's layout has no antenna diodes at the SRAMs, and it was not
measured with ``antenna_strict``, our own check added after it, which reads
the GDS with the SRAMs' own layout and a driver counted only from the metal
that joins it. Run 075's layout, built the same way from main, broke that
check at four SRAM input nets, the worst at 261.6 against 200 on Metal4
(run 079), so release 1.1's is likely to break it too.

Release run
-----------

The release commit is 038c936. Run 058 cloned the repository at 038c936 into
a new folder with its build folder linked to a new, empty folder and ran
``make signoff NUM_THREADS=8`` on 2026-12-24 (from 06:12:58 to 08:11:27, 1 h 58 min). Its verdict line:

.. code-block:: text

   SIGNOFF OPEN orizaba (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The record is ``runs/058-release.rst``. The figures in ``runs/signoff.csv``
at the release commit were recorded from run 055, the build of commit d2db6a7 at 8 threads
(``runs/055-recording-run.rst``); the release commit adds to d2db6a7's flow
only ``mend_hold``, a step of the ECO rounds that acts where hold repair
leaves a pin under the margin, and in run 055 it would have found none.

Closure
-------

=============================================== ======================================
figure                                          run 058
=============================================== ======================================
setup, slow corner, functional and BIST         +0.299 ns (scan +0.912 ns)
hold, worst over every mode and corner          +0.076 ns (fast corner); +0.215 ns
                                                slow, +0.131 ns typical
routed database before ECO (flow's extraction)  setup +0.298 ns, hold +0.007 ns
routed database before ECO (sign-off timing)    setup +0.2983 ns, hold +0.0069 ns; slew
                                                open at 4 SRAM pins and 7 clock pins
                                                (run 060)
ECO rounds                                      three
global route overflow, first and second route   0 and 0
detailed route violations                       0
clock slew, typical corner                      83.7 ps (limit 150 ps)
power over the peak window, typical corner      110.95 mW
static drop, VSS and VDD                        0.603% and 0.524% (limit 1.6%)
electromigration                                0.772 of 70% of the DC limit at 1.25 x
spare cells                                     371 in 53 clusters (1.00%), 106 ties
scan chains                                     16 of 407 to 421 flops, 53 spare flops,
                                                21 lockup latches
=============================================== ======================================

The three ECO rounds and the class of violation that each fixes after
routing are given in the physical design notes (Routing): the functional
mode at the slow corner (repeaters on SRAM nets routed round the column,
repeaters on slow leaf clock nets, sizing, electrical repair, late clocks,
setup and hold), the functional mode at the fast corner (detours, clock
buffers off over-budget rail sections, electrical repair, later clocks for
synchronizer first stages, hold) and the scan mode at the fast corner (hold
of the shift paths).

Second placement
----------------

Run 059 built the release commit in a clone of its own with an empty build
folder at 4 threads and a global placement density of 0.62
(``make final NUM_THREADS=4 GPL_DENSITY=0.62``), since at 4 threads and the
default density the placement was byte for byte the release run's (run 050).
Its global placement database differs from run 058's. The sign-off's
timing (``signoff run --only timing`` with its own ``--out``, in run 059's
clone) passed all eight timing checks: setup +0.450 ns at the slow corner,
hold +0.027 ns at the fast corner in the scan mode (+0.071 ns in the
functional and BIST modes), electrical and clocks (82.6 ps) met. Its place
stage read +0.233 ns, both global routes had no overflow, and its routed
database before ECO read setup +0.142 ns and hold -0.047 ns at the fast
corner; in the second round ``mend_hold`` put two delay cells on the shift
path into ``u_core.rxbuf_data[6]``, which run 056 (the same placement at
commit d2db6a7) had left at -0.013 ns. Its hold is under the 0.05 ns of the
release run, and above the 0 that the second placement is asked for.

Views, pinout and CI
--------------------

``make views`` on run 058's database read back 12 of 12 items, the netlist with SPEF giving the sign-off's setup and hold slack at each corner, and ``make pinout-check`` passed 18 of 18 items on the pinout that ``make pinout`` generated from it. CI (``.ci/run``, empty home folder, 15 threads) passed 9 of 9
steps in 8:58 on commit d2db6a7, whose ``make test`` equals the release
commit's, beside two flow runs (run 057).

Open
----

* The top-layer rule's ``tool:`` row (above).
* The channel overflow between replay banks 2 and 3 went with a lower Metal3
  derating in global routing, not by moving the via stacks over the channel
  as the release aimed; run 051's grid change that freed the channel at the
  stacks was not routed in detail and doubled the Via4 stacks' current in an
  estimate.
* The weaknesses that no check fails on are listed in the README (Open
  items).

Release 1.0.1
=============

Release 1.0.1 is 1.0's chip, byte for byte, built by a flow whose global
placement is a stage of its own, so that CI runs the flow through global
placement and passes in 9:11 (run 043), within its aim of 20 minutes. The
release commit is 870b154. Run 044, its release run, ran
``make signoff NUM_THREADS=8`` from a clean clone with an empty build folder
on 2026-12-23 from 08:01 to 13:18 (5 h 17 min):

.. code-block:: text

   SIGNOFF OPEN orizaba (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Every stage database, the final DEF and the netlist equal run 041's, so the
figures below stand for both releases. ``make views`` read back 12 of 12
items and ``make pinout-check`` passed 18 of 18 on run 044's database. Later
commits add two own checks, ``scan_capture`` (capture timing in the scan
mode) and ``netlist_capture`` (a capture simulation of the final netlist),
both passed on run 044's database. The record is ``runs/044-release.rst``.

Release 1.0
===========

Orizaba-D2D 1.0 is the radiation-tolerant die-to-die link adapter as a full
chip with its pad ring in IHP SG13G2: a 2420 x 2420 um die with 63 pads,
37,049 logic cells, six 256x64 SRAMs, one shared BCH decoder, replay and
scrub with a triple-voted protocol state, 16 scan chains and a memory BIST,
closed at 133.3 MHz (7.5 ns) at the slow corner.

**The chip is not signed off.** One item of the sign-off stays open, a
``tool:`` row in ``signoff/pending`` (see Open items below). Every other check
of the sign-off and every one of our own checks passes on the release run.

Release run
-----------

The release commit is d421fb1. Run 041 is the release run: a clone of the
repository at d421fb1 in a new folder, with its build folder linked to a new,
empty folder, ran ``make signoff NUM_THREADS=8``, which builds every stage
from the RTL to the sealed and filled GDS, then runs the whole sign-off and
our own checks. It ran on 2026-12-23 from 00:49 to 06:35 (5 h 46 min). Its
verdict line:

.. code-block:: text

   SIGNOFF OPEN orizaba (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The record is ``runs/041-release.rst``, with excerpts of the sign-off, the
netlist simulations, the drop and the electromigration check beside it in
``runs/``. The figures of the README's targets table are those of this run.
Later commits add the run's records and documents, and a table of element
classes to the output of our electromigration check, whose pass and fail are
unchanged (it was run again on the release run's database). They change no
input of the flow or of the sign-off command.

Closed and open
---------------

Closed in the release run: functional sign-off (lock, design, bench, coverage,
mutants, equivalence, gate-level simulation, crossings), timing in the three
modes at the three corners (setup +0.046 ns at the slow corner, hold
+0.051 ns), electrical limits, clocks, the drop on both core rails,
power, DRC with no waiver, LVS, antennas, and the goals (scrub pass, die
area, transmit and receive slots). Our own checks pass: the scan shift,
memory BIST and four-state reset simulations of the final netlist,
electromigration, utilization over the L, the spacing of voted copies,
decoder latency at width 32, and the signal routing layers.

Open:

* The sign-off's top-layer rule (``routing:top_layer``) counts each signal
  port's pin on its bond pad, which the kit draws on TopMetal2, as a net
  above Metal5. We take this as a fault of the check; it stays as a
  ``tool:`` row in ``signoff/pending``, and our own check ``routing_layers``
  stands in for it (no signal wire or via above Metal5). While this row
  stands, the chip is not signed off.
* Weaknesses that no check fails on, listed in the README: capture in the
  scan mode is not timed, and the figures that rest on the SRAMs' typical
  Liberty and abstract are estimates (Integration notes, Known limits).
* CI took longer than its aim of 20 minutes in 1.0 (see CI below); 1.0.1
  brings it to 9:11.

Views and how to build them
---------------------------

None of the views is committed. After ``make signoff`` (or ``make gds`` and
the sign-off), ``make views NUM_THREADS=8`` writes them into
``build/orizaba/handoff`` and reads each back once; ``make views-check``
repeats the read-back, and ``make views-check-negative`` shows it failing on
damaged copies. The views are:

* the GDS, with the kit's seal ring and our density fill, as signed off;
* a LEF abstract of the die, each bond pad a pin on TopMetal2 and the rest
  obstruction;
* Liberty timing models at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
  ``fast_1p32V_m40C``, each written in an OpenROAD session with its corner
  alone, from the routed database and its extracted parasitics;
* the final netlist, with the scan chains and the memory BIST;
* SPEF at maximum, nominal and minimum RC;
* the SDC of each mode (``func``, ``scan``, ``bist``) as signed off.

On run 041's database the read-back gave:

* LEF: read in OpenROAD, 2420 x 2420 um, 51 pins (47 signal, 4 supply),
  63 pin shapes on TopMetal2;
* GDS: read in KLayout, top cell ``orizaba_chip``, 2420 x 2420 um;
* Liberty: each of the three models read in OpenSTA, 51 pins, 65 arc sets,
  setup and hold on every receive pin against its clock and clock-to-output
  on every transmit pin;
* netlist with SPEF, timed in OpenSTA with the functional SDC: setup and hold
  slack equal to the sign-off's at each corner (slow +0.046 and +0.055 ns,
  typical +1.299 and +0.081 ns, fast +1.422 and +0.051 ns);
* SDC: each of the four files equal to its source in ``flow/constraints``;
* 0 of 12 items failed.

The Integration notes (Hand-off views) say how each view was made and how a
module is to time the forwarded clocks against the Liberty models.

Pinout
------

``doc/pinout.rst`` lists the 63 pads in order around the die. ``make pinout``
generates it from the final database (run 041's, in this release), and
``make pinout-check`` compares it with the pin table of the interface
document: all 18 items hold on run 041's pinout (63 pads, 47 signal pads,
five core VDD and five VSS pads with a pair on each side, three pairs of I/O
rails, each interface on its side, no signal pad beside the notch), and the
check fails on each of its six bad inputs (``make pinout-check-negative``).

CI
--

``make test`` is the CI set, run by ``.ci/run`` with an empty home folder, in
three lanes side by side. It passed on commit d421fb1 in 25:57, and in 28:20
at 15 threads on commit 15ab8ee. That is above the aim of 20 minutes: the
place stage's electrical repair sets it. Run 042 tried that repair at the
slow corner alone (``runs/042-slow-corner-placement.rst``); it is not in 1.0.
Release 1.0.1 instead runs CI through global placement, a stage of its own,
with the chains stitched and legalized there for its checks; it passed in
9:11 on 870b154 (``runs/043-ci-global-placement.rst``).
