Run 058: the release run of 1.1
===============================

Run 058 cloned the repository at release 1.1's release commit, 038c936, into
a new folder with an empty build folder and ran ``make signoff NUM_THREADS=8``
on 2026-12-24 from 06:12:58 to 08:11:27 (1 h 58 min). The flow reached GDS at
07:28, the sign-off ran until 08:04, and our own checks ended at 08:11. Run
059, the second placement, ran beside it at 4 threads.

Verdict
-------

::

    SIGNOFF OPEN orizaba (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The only failing item is ``routing:top_layer``, the ``tool:`` row in
``signoff/pending`` (47 bond pads on TopMetal2, as in every run since 028).
The ``record`` check passed 22 of 22 items against the figures recorded from
run 055, and every one of our own checks passed (``058-signoff-excerpt.txt``).

Against run 055
---------------

Every stage database was compared with run 055's (commit d2db6a7) as it was
written: the synthesized netlist, the floorplan, global placement, place,
scan, clock tree, global route and route databases, the three ECO rounds'
databases, and the final database, DEF and netlist are the same byte for
byte. ``mend_hold``, the one flow change after d2db6a7, found no pin in any
of the three rounds ("0 delay cells"). The layout picture drawn from run
058's GDS is byte for byte the one drawn from run 055's. So run 055's record
gives the stages and rounds in full.

Figures
-------

* slack 60 of 60: setup +0.298567 ns in the functional and BIST modes at the
  slow corner (scan +0.912 ns); hold +0.076214 ns worst (fast corner, scan),
  +0.215 ns at the slow and +0.131 ns at the typical corner;
* routed database before ECO (route-timing stage, the flow's extraction):
  setup +0.298 ns, hold +0.007 ns in every mode and corner; the sign-off's
  timing on the same database (run 060): +0.2983 and +0.0069 ns;
* global route overflow 0 and 0; 0 detailed route violations;
* electrical 28 of 28, clocks 33 of 33 (clock slew 83.71 ps at the typical
  corner);
* power 110.95 mW over the peak window at the typical corner; drop VSS
  0.603%, VDD 0.524%;
* DRC clean (863 KLayout rules and density, no waiver), LVS 24 of 24,
  antennas clean, goals 4 of 4 (slots 128 and 128, scrub pass 5,457 cycles,
  die 5,856,400 um2);
* own checks: electromigration 0.772, utilization 52.0% (59.3% final, 54,997
  cells, 926,133 um2), scan chains 407 to 421, BIST 2,571 cycles, capture
  51,428 bits, scan capture timing hold +0.076 ns, routing layers 0 of
  813,746 segments above Metal5.

Views and pinout
----------------

``make views NUM_THREADS=4`` on run 058's database read back 12 of 12 items
in 1:38; the netlist with SPEF gave the sign-off's setup and hold slack at
each corner (slow +0.299 and +0.215 ns, typical +1.470 and +0.131 ns, fast
+1.533 and +0.076 ns). ``make pinout PINOUT_RUN='run 058'`` regenerated
``doc/pinout.rst``, where only the run named changes, and
``make pinout-check`` passed 18 of 18 items.

Not run or not judged
---------------------

* CI was run on d2db6a7 (run 057, 8:58); the release commit changes no step
  of ``make test`` (its changes are the ECO rounds' ``mend_hold`` and the
  recorded figures), and CI was not run on it again.
* The sign-off's power and drop still rest on the SRAMs' typical Liberty and
  abstract.
