Run 065: the held die
=====================

A clean clone of commit 2697cdb (the die held at 2420 um) ran
``make gds NUM_THREADS=8`` from 21:45 on 2026-12-24. Before its final stage
began, the clone was updated to a26bf55, whose only change is the ECO skew
step (up to three delay chains on a register in one round); no stage before
the ECO rounds reads that file. Run 066, a second placement at density 0.62,
was stopped in global placement to leave it the cores.

Figures
-------

* Floorplan: die held at 2420 um, core box 1680.00 x 1678.32 um, L of
  2,506,202 um2 (the L of the RTL freeze), 52.1% of the 747,090 um2 of
  synthesized cells and the SRAMs. ``make floorplan-check NUM_THREADS=8`` in
  the same clone passed all 11 items (utilization 52.2% by its count,
  371 spare cells in 53 clusters, 16 chains).
* Place stage: setup -0.916 ns, on ``u_host.granted[7]`` (run 061: -0.385 ns).
* Clock tree stage, functional mode, slow corner: setup -0.616 ns.
* Global routes without overflow (0 and 0).
* Routed database before the ECO rounds (route-timing stage): setup
  -0.976 ns on the six ``granted`` registers only, hold -0.413 ns at receive
  bank 1's BIST address pins (fast corner, 20 endpoints).
* ECO round 1 (functional, slow): the skew step put three, three and one
  delay chains on the ``granted`` registers' clock pins in its three passes
  (6, 6 and 3 pins), and setup repair left -0.334 ns; 34 hold buffers.
* ECO round 2 (functional, slow) entered at -0.330 ns (``granted[5]``;
  ``granted[2]`` and ``[4]`` at -0.07 and -0.08 ns). Its skew step found no
  register with 1 ns to spare after it, and its setup repair stopped the
  flow: ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
  '_39295_/Y' and net '_06225_'``. ``make`` ended with exit 2 at 23:10.

Reading
-------

The place stage's miss doubled from run 061's with the core 0.96 um
narrower and 3.78 um lower, so the path's length rests on where global
placement happens to put the host credit logic, not on the floorplan's
size. Skew has used the spare on the paths out of the ``granted``
registers, so the next step is to keep the path's logic together in
placement (for example a region for ``u_host.u_credit`` beside the lanes'
fences, judged at the place stage), and to run the second slow round only
once the path is within reach.

Not run
-------

* The GDS, the sign-off and our own checks were not run on run 065.
