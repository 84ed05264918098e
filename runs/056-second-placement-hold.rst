Run 056: the second placement of d2db6a7, and the pin that hold repair left
===========================================================================

Run 056 built commit d2db6a7 in a clone of its own with an empty build folder,
beside run 055, with ``make final NUM_THREADS=4 GPL_DENSITY=0.62`` (the
second placement of release 1.1: at 4 threads and the default density the
placement is the 8-thread one, run 050), from 04:15:58 to 06:01 (1 h 45 min).
Its global placement database differs from run 055's.

====================================== ==================================
figure                                 run 056
====================================== ==================================
place stage, setup (all corners)       +0.233 ns
global route overflow, both routes     0 / 0
detailed route violations              0
routed, before ECO: setup, slow        +0.142 ns
routed, before ECO: hold, slow / fast  +0.05 / -0.05 ns
final (flow): setup / hold slow / fast +0.446 / +0.156 / -0.013 ns
====================================== ==================================

``signoff run --only timing`` with its own ``--out`` in run 056's clone failed
only slack: hold -0.013151 ns at the fast corner in every mode, from
``u_core.rxbuf_data[2]`` to ``u_core.rxbuf_data[6]``'s scan input (1 of about
14,100 endpoints); setup +0.446053 ns, electrical, clocks (82.6 ps at the
typical corner), corners, parasitics, sdc, constrained and exceptions passed.

The scan round's hold repair had found that endpoint at -0.060 ns and placed no
buffer (``RSZ-0064``, "Unable to repair all hold checks within margin"), as
the second round's had left one in the functional mode. The ECO rounds'
hold steps now end with ``mend_hold`` (commit 9ebc424): a delay cell
(``sg13g2_dlygate4sd1_1``) at each data pin that repair leaves under the
round's margin, in up to three passes. In a session on run 056's second-round
database in the scan mode, with the third round's extraction, repair again
placed nothing there, and two delay cells took the pin from -0.060 to
+0.071 ns. Run 056 is not release 1.1's second placement; run 059, the
build of the release commit, is.
