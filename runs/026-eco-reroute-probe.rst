ECO round on a routed database (probe)
======================================

The ECO stage had stopped in run 021 on non-orthogonal wires at the SRAM
pins::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(413.76, 489.23) end=(413.28, 511.56), layer Metal2 on net _36101_

These are the router's own pin patches at off-grid pins, read back from the
database. Three probes ran ``eco_repair.tcl`` on run 021's routed database
at three threads, one functional-mode round at the fast corner:

* Destroying the wires of every net on an SRAM pin as well as those of the
  changed cells moved the error to a pad pin (``net6856``, Metal3 at
  y 320 um). With pad nets destroyed too, the router took guides for every
  net and laid new wires over the kept ones: 189,848 violations at 30% of
  its first pass and 739,196 after its second. It was stopped.
* Hold repair inside an incremental global route placed 326 buffers in 55
  minutes (each buffer rerouted its nets), and on the full extracted
  networks about 100 in 20 minutes. With the networks reduced to one model a
  net (``read_spef -reduce``) it ran about four times faster, ended with
  "Unable to repair all hold checks within margin" (``RSZ-0064``) and added
  1,101 cells.
* The round now destroys every signal wire (50,383) and routes the design
  again from a new global route. The router's violations went 14,478,
  2,484, 1,868, 76, 16 and then 14 to 10 over the next iterations, and one
  violation stayed from the 15th to the 60th, when the probe was stopped
  for lack of time. No database was written, and the repaired timing was not
  measured.

``ECO_ROUNDS`` stays empty until a round ends clean.
