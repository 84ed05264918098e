Run 044: the release run of 1.0.1
=================================

Release 1.0.1 is 1.0's chip built by the flow with global placement as a
stage of its own, which brings CI under 20 minutes (run 043). Run 044 cloned
the repository at its release commit, 870b154, into a new folder with an
empty build folder and ran ``make signoff NUM_THREADS=8`` on 2026-12-23 from
08:01:45 to 13:18:55 (5 h 17 min). The flow reached GDS at 12:11, the
sign-off ran from 12:11 to 13:18, and our own checks ended at 13:18.

Verdict
-------

::

    SIGNOFF OPEN orizaba (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The only failing item is ``routing:top_layer``, the ``tool:`` row in
``signoff/pending``, with the same 47 bond-pad pins as in every run since 028.
The ``record`` check passed 22 of 22 items, and every one of our own checks
passed (``044-own-checks-excerpt.txt``, ``044-signoff-excerpt.txt``).

Against run 041 (release 1.0)
-----------------------------

Every stage database was compared with run 041's as it was written. The
synthesized netlist and the floorplan, place, scan, clock tree, global route,
route and all eleven ECO round databases are the same byte for byte, as are
the final database, DEF and netlist. The GDS differs only in its header's
dates, and the layout picture and both drop maps drawn from run 044 are the
same byte for byte as the committed ones. So every figure of the README is
unchanged: slack +0.046 ns setup and +0.051 ns hold, power 115.86 mW at the
peak window and 116.29 mW at the throughput window (``--only power``), drop
VSS 0.613% and VDD 0.590%, electromigration 0.871, scan chains 405 to 416
flops, BIST 2,571 cycles.

Checks added after the release commit
-------------------------------------

Two own checks were committed after 870b154 and run on run 044's database
from the later commit:

* ``scan_capture``: slow setup +0.293 ns, hold +0.055 ns; typical +3.129 and
  +0.081 ns; fast +4.395 and +0.051 ns. Pass.
* ``netlist_capture``: 8 patterns, 50,565 bits compared, 2,043 unknown, no
  mismatch. Pass.

Views and pinout
----------------

``make views NUM_THREADS=8`` on run 044's database read back 12 of 12 items,
with the same figures as run 041 (LEF 51 pins and 63 pin shapes on TopMetal2,
GDS 2420 x 2420 um, three Liberty models, the netlist with SPEF equal to the
sign-off's slack at each corner, four SDC files equal to their sources).
``make pinout`` regenerated ``doc/pinout.rst``, where only the run named
changes; ``make pinout-check`` passed 18 of 18 items, and each of its six bad
inputs failed.

Not run or not judged
---------------------

* CI was run on 870b154 in run 043 (9:11); it was not run again on the later
  commits, which change no step of ``make test``.
* The sign-off's power and drop still rest on the SRAMs' typical Liberty and
  abstract, as in run 041.
