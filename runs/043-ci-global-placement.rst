Run 043: CI through global placement
====================================

CI took 25:57 on the release commit d421fb1, above its aim of 20 minutes,
and its flow lane set that time by running the whole place stage. The
requirements ask CI for the flow through global placement, the early
sign-off on the database that it placed and the floorplan and scan targets,
so we split the stage and let CI stop ahead of its repair. Run 043 covers the
measurement behind the change, the check that the release flow's databases
stay the same, and the CI run on the new commit, 870b154.

Where the place stage's time goes
---------------------------------

A copy of ``place.tcl`` that prints the time after each command ran on run
041's floorplan at 8 threads, the release run's count:

================================== ==========
step                               seconds
================================== ==========
read and check the constraints     4
global placement                   67
``repair_design`` (three corners)  1,177
``repair_timing -setup``           45
detailed placement and its check   4
supply checks                      43
reports                            6
================================== ==========

The electrical repair is 87% of the stage and runs on one thread.

Change
------

* ``gpl.tcl`` is a stage of its own (``make gpl``): the functional
  constraints read and checked, global placement with the notch's blockage
  lifted and put back, and a check that every supply pin is connected.
  ``place.tcl`` starts from its database and keeps the repair, detailed
  placement, the grid check and the reports.
* The stitching of the scan stage moved to ``scan_chains.tcl``, which
  ``scan.tcl`` sources at the same point as before.
* ``gpl_scan.tcl`` (``make gpl-scan``, for CI) stitches the chains on the
  global placement with ``scan_chains.tcl``, legalizes, checks the supply
  pins and the grid, and the scan and BIST constraints are checked on the
  result as in the scan stage. No stage reads its database.
* CI's early sign-off and floorplan check read that database.

Two first attempts failed, and both failures were right. ``check_power_grid``
in ``gpl.tcl`` stopped with ``[ERROR PSM-0069] Check connectivity failed on
VDD``, because cells that global placement leaves between rows meet no rail,
so the grid check stays after legalization. On the stitched global placement
before legalization, the floorplan check failed ``notch_cells`` with
``3 instances in the notch``, so ``gpl_scan.tcl`` legalizes before CI's
checks read it. After that every item passed.

The release flow is unchanged
-----------------------------

With run 041's synthesis and floorplan copied into an empty folder,
``make gpl-scan scan NUM_THREADS=8`` rebuilt the floorplan, global placement,
place and scan stages from commit 870b154's scripts:

=============================== ==========================================
database or report              against run 041
=============================== ==========================================
floorplan database              the same byte for byte
place database                  the same byte for byte
scan database                   the same byte for byte
place reports (slack, area,     the same byte for byte
electrical, endpoints)
scan chain report               the same byte for byte
=============================== ==========================================

Every later stage reads the scan database and scripts that have not changed,
so the change leaves the release's final database as it was. Run 044 rebuilds
the whole chip from a clean clone of 870b154 to confirm it.

CI on 870b154
-------------

``.ci/run`` ran in a clean clone of 870b154 with an empty build folder, an
empty HOME and no other variable set than ``PATH`` and ``PDK_ROOT``, at 15
threads, with nothing else running:

================== ====== ======= ========
step               result time    threads
================== ====== ======= ========
ci-signoff         pass   9:11    4
decoder-bench      pass   0:58    2
link-layer-bench   pass   1:06    2
pinout-check       pass   0:00    2
synth              pass   1:23    8
voter-check        pass   0:02    8
gpl-scan           pass   3:11    8
early              pass   1:01    8
floorplan-check    pass   0:07    8
================== ====== ======= ========

It passed in 9:11 (551 s), against 25:57 for d421fb1. The sign-off lane now
sets the time, and the flow lane ends after 5:44. The floorplan check read
16 chains with 6,576 scan flops and no fork, 52.2% over the L, no cell in the
notch, and voted copies at least 60.5 um apart, as on the release flow's
scanned placement; the early sign-off passed exceptions, constrained and sdc.

Notes
-----

* CI's floorplan database differs from run 041's in 48 bytes, the order of a
  few entries, while the synthesized netlist is the same. We did not find
  the cause; the environment (empty HOME, no other variable) is the one
  difference that we know of. CI's databases are therefore not claimed to
  equal the release flow's.
* CI now checks the chains and the floorplan targets on its own stitched
  global placement. The repaired placement and the scan stage on it run only
  in ``make signoff``.
