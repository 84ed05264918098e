First pass to GDS
=================

The flow ran from synthesis to GDS on commit 16f242e (the RTL of commit
23a9fa4), with the receive bank back to back with replay bank 3, the rail
under the notch, and the clock tree repaired one mode at one corner a
session. The final stage was run by hand from ``final.tcl`` and the GDS
commands of ``flow/flow.mk``, with no ECO round (see below).

==================================== ================= =====================
stage                                setup WNS / TNS   hold WNS
==================================== ================= =====================
placement (ideal clocks, all corners) -0.069 / -0.464  -0.681 (unrepaired)
tree, func at slow                   +0.050            +0.036 (slow)
after the sessions: func fast        +1.487            +0.051
scan slow / scan fast                +0.677 / +4.711   +0.027 / +0.033
bist slow / bist fast                +0.054 / +1.487   +0.058 / +0.051
global route, before repair (slow)   -2.697 / -594.7   -0.991
global route, after repair (slow)    -2.162 / -14.8    -0.309
routed, extracted, slow              -3.274 / -175.6   -0.979
routed, extracted, fast              +1.500            -0.849 / -209.6
==================================== ================= =====================

Global route
------------

The overflow fell from 1,878 to 87 (25 in gcells without capacity, 62 on
tracks), all at the mouth of the upper replay channel (x 1030 to 1152 um,
y 850 to 1000 um), one to three tracks a gcell on the horizontal layers.
We routed on with it, against our rule of no overflow before detailed
routing, for lack of time; the router cleared it. The map is
``doc/orizaba_congestion.png``, and the VSS drop map, fed from the north pad
alone, is ``doc/orizaba_ir_vss.png``.

Detailed route
--------------

The router's violations by iteration were 15,146, 2,547, 1,977, 50, 7, 7, 3,
3 and 0, in about 20 minutes at eight threads. Antenna repair then added 27
diodes, and the second route ended at 0 violations. Two nets still break the
cumulative area ratio (212 and 235 against 200). Signal wire is 4.62 m with
403,405 vias.

Why the routed timing misses
----------------------------

The worst paths read, at the slow corner on extracted parasitics::

    u_core.bist_fail$_DFF_PN0_/D                  -3.27
    u_core.replay_data_out[215]$_DFF_PN0_/D       -2.69
    u_core.replay_data_in[80]$_DFF_P_/D           -1.69

* The read registers of replay bank 3 (``replay_data_out[192:255]``) were
  placed behind receive bank 1, about 300 um from bank 3's pins across two
  macros, so each read net runs out of the upper replay channel, round the
  column's east end and back: 1.4 ns of wire after the macro's 5.6 ns
  clock-to-output. The placer sees the distance, not the detour.
* The SRAM clock pins were brought within 0.25 ns of the registers' mean
  arrival on placement parasitics. Routed, the SRAMs' own clock nets came out
  longer, and bank 3's ``A_CLK`` arrived 0.92 ns after the capturing
  register's clock.
* ``bist_fail`` collects one compare over all six banks' pin registers,
  which span the 1.6 mm column, in one cycle.
* The write data registers feed from logic that the placer left far from the
  channel; one net of 0.6 pF is driven by ``sg13g2_buf_2`` at 1.66 ns slew,
  which the repair after global routing did not mend.

Hold misses at the fast corner (-0.85 ns, 209.6 ns in total) sit on the scan
inputs of shift paths and SRAM data inputs, which the repair after global
routing did not revisit at the fast corner.

What follows
------------

* The RTL registers each bank's BIST compare next to its bank and joins the
  six results a cycle later.
* The floorplan fences the registers wired to each bank's pins along its pin
  edge, and leaves the SRAM clock pins 0.3 to 0.6 ns ahead of the mean.
* An ECO round on the routed database (``eco_repair.tcl``, slew and setup at
  the slow corner) reached setup repair (-2.69 ns left, 66 endpoints) and
  stopped in its detailed route::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(413.76, 489.23) end=(413.28, 511.56), layer Metal2 on net _36101_

  on nets at the SRAM pins. The final stage runs with no round until that is
  understood.

Sign-off
--------

``signoff run signoff/orizaba.toml --record`` on this database and GDS, at
eight threads (figures in ``runs/signoff.csv``):

============ ======= ==========================================================
check        verdict what was seen
============ ======= ==========================================================
lock, size,  pass
design,
structure,
placement,
equiv, rtl,
bench,
coverage,
mutants,
gatesim,
parasitics,
corners,
sdc,
constrained,
exceptions,
macros,
grid, power,
lvs
antenna      fail    two nets at ratios 212 and 235 of 200
electrical   fail    2.9 ns slew at the SRAMs' BIST pins, 862 fF on one
                     repair buffer
slack        fail    setup -3.96 ns (857 endpoints), hold -1.09 ns (func,
                     slow), -2.45 ns (scan, slow)
clocks       fail    clock slew 1.7 ns at 14 pins, port skew 0.70 ns on
                     host_rx_clk
crossings    fail    no crossing was listed; with the list now in the
                     configuration one item fails (a synchronizer's first
                     stage feeds its scan chain's next flop)
routing      fail    top layer: the 47 signal ports' bond-pad pins on
                     TopMetal2
ir           fail    VSS 1.67%, fed from one pad; 0.72% from all ten
drc          fail    14 density windows, one recommended spacing (below)
============ ======= ==========================================================

Our own checks on the same database (``make own-checks``): the scan shift
(16 chains, 405 to 416), memory BIST (2,570 cycles, alarm low) and four-state
reset simulations of the final netlist pass, as do utilization (51.9% over
the L), voted-copy spacing (56.7 um) and decoder latency (24 cycles at width
32). Electromigration fails at 3.35 of the derated limit, at the supply pads'
pin landings and on Metal1 cell-pin segments, which we have not yet told apart
from misses of the check's width model.

The DRC run took 97 minutes. Its misses are density windows of 800 x 800 um
under the 25% minimum: Activ in the window that holds the notch, and Metal2 to
Metal5 in windows over the notch and over the east and north pad ring, where
our fill stops at 45% of each 100 um bin and leaves the pad ring out. One
recommended rule (TM2.bR, 5 um) fires between the two ring legs along the
notch, drawn 4.8 um apart. The kit's pad-exit markers (Pad.fR, 770 of them)
lie inside the pad cells and are not counted. ``runs/021-signoff-excerpt.txt``
holds the verdict lines.
