Run 041: the release run of 1.0
================================

Run 041 is the release run. The repository was cloned at the release commit
d421fb1 into a new folder (``git clone``, no local change), its ``build``
linked to a new, empty folder, and ``make signoff NUM_THREADS=8`` ran from
00:49:09 to 06:35 on 2026-12-23 (5 h 46 min). The target builds every
stage from the RTL to the sealed and filled GDS, runs the whole sign-off
(``signoff run signoff/orizaba.toml -j 8``, signoff 1.6d) and then our own
checks, and fails if either does. Its make log is not committed; this record,
``041-signoff-excerpt.txt`` and ``041-own-checks-excerpt.txt`` are taken from
it and from the build folder.

Verdict
-------

The sign-off ended::

    SIGNOFF OPEN orizaba (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The only failing item is ``routing:top_layer``, the ``tool:`` row in
``signoff/pending`` (47 signal pins on their bond pads on TopMetal2, as in
every run since 028). The ``record`` check passed 22 of 22 items: every
figure lies within 2% of ``runs/signoff.csv``, which run 040 recorded.
Every one of our own checks passed (``041-own-checks-excerpt.txt``).

Stages
------

=================== ================== =============================================
stage               ended              figures
=================== ================== =============================================
synthesis           00:50:23           37,049 logic cells
floorplan           00:50:40
place               01:12:12           21.5 minutes, most of it electrical repair
scan                01:14:36           16 chains
clock tree          01:18:47
global route        01:42:47           10 overflow without capacity, 78 on tracks
detailed route      02:12:07           0 violations, 0 antenna violations
11 ECO rounds       05:10:41           0 violations after each ECO route
GDS                 05:16:23           seal ring and fill
sign-off            06:29:48           05:16 to 06:29, DRC decks 05:28 to 06:29
own checks          06:35
=================== ================== =============================================

Against run 040
---------------

Run 040 built the same flow inputs (those of 2762f60) from an empty build
folder at the same thread count. Run 041 repeated it exactly: the final DEF
and the final netlist are the same byte for byte (the GDS differs only in
its header's dates, and the layout picture drawn from it is the same byte for
byte), and every figure below is the same.

=========================================== ================== ==================
figure                                      run 040            run 041
=========================================== ================== ==================
logic cells (synthesis)                     37,049             37,049
first global route overflow                 10 and 78          10 and 78
detailed route and 11 ECO routes            0 violations       0 violations
flow timing, slow: setup, hold (ns)         +0.046, +0.055     +0.046, +0.055
flow timing, fast: setup, hold (ns)         +1.422, +0.051     +1.422, +0.051
sign-off slack: setup, hold (ns)            +0.046, +0.051     +0.046, +0.051
power, peak window (mW)                     115.86             115.86
power, throughput window (mW)               116.29             116.29
drop VSS, VDD at the workload               0.614%, 0.590%     0.614%, 0.590%
electromigration, worst                     0.871              0.871
scan chains (netlist simulation)            16, 405 to 416     16, 405 to 416
BIST (netlist simulation)                   2,571 cycles       2,571 cycles
coverage: lines, branches                   99.2%, 97.4%       99.2%, 97.4%
mutants: all, control                       26 of 30, 17 of 20 26 of 30, 17 of 20
scrub pass (goal)                           5,457 cycles       5,457 cycles
final cell area                             938,308 um2        938,308 um2
=========================================== ================== ==================

Drop maps
---------

``flow/scripts/ir_picture.py`` drew the drop maps of both core rails from
run 041's drop analysis; they are the same byte for byte as the committed
``doc/orizaba_ir_vss.png`` and ``doc/orizaba_ir_vdd.png`` of run 040, which
therefore stand as run 041's.

Hand-off views
--------------

``make views NUM_THREADS=8`` built the views from the final database after the
sign-off and read each back:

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

Pinout
------

``make pinout`` (``flow/scripts/pinout.py``) regenerated ``doc/pinout.rst``
from run 041's final database; it differs from run 040's only in the run
named on its first line. ``make pinout-check`` passed 18 of 18 items (63
pads), and ``make pinout-check-negative`` saw the check fail on each of its
six bad inputs.

Not run or not judged
---------------------

* The scan mode's constraints hold ``scan_en`` high, so only shift is timed;
  capture in the scan mode is timed in no mode, and the scan netlist
  simulation shifts but does not capture.
* The drop at 1.25 times the power is the workload's drop scaled linearly, as
  the drop analysis is.
* The sign-off's power and drop use the SRAMs' typical Liberty, which gives
  them no leakage, and see each SRAM as its abstract's supply pins.
* CI was not run in this session. The CI run of the release commit d421fb1
  took 25:57, above the aim of 20 minutes (README, Open items).
