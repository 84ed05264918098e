Orizaba-D2D physical design
===========================

The chip is a square die with a pad ring on all four sides around an L-shaped
core. The north-east third of the core's bounding box is left empty for a dose
monitor planned for the next revision. The six SRAMs stand against the core's
west edge, the replay banks in the south-west and the receive banks in the
north-west, and the logic fills the rest of the L. The supply grid runs on
TopMetal1 and TopMetal2, and signals use Metal1 to Metal5.

The flow is ``flow/flow.mk`` with the scripts in ``flow/scripts``: synthesis
(``synth.tcl``), floorplan with pads and power grid (``floorplan.tcl``,
``pads.tcl``, ``pdn.tcl``) and placement (``place.tcl``). Each stage writes its
database to ``build/orizaba/STAGE`` and runs again only when the content of its
inputs changes. ``check_floorplan.tcl`` holds the placed design to the targets
below.

Core and die size
-----------------

The core is sized from the synthesized cell area at 52% utilization over the
L, where the utilization is the cell and SRAM area over the area of the L. The
L is a box of W x H with a W/3 x H/3 corner removed, so its area is 8/9 of the
box, and the box is square::

    A_L = (A_cells + A_SRAM) / 0.52
    W = H = sqrt(9/8 * A_L)

``A_cells`` counts every standard cell of the synthesized netlist once ABC's
buffers are removed (placement buffers what needs it). ``A_SRAM`` is six times
784.48 x 118.78 um.

The die is the largest of three lengths:

* the core plus the ring on both sides: W + 2 x (320 + 50) um. The pad ring is
  320 um deep (70 um seal-ring offset, 70 um bond pad, 180 um pad), and 50 um
  lie between the pads and the core for the core ring and the pad straps;
* the south side's 19 pads at 82 um each (pad and filler) between the two
  320 um corners: 19 x 82 + 2 x 320 = 2198 um;
* twelve pads on the north and east sides between the corner and the notch:
  320 + 12 x 82 <= (D - W) / 2 + 2W/3.

On the full netlist the core decides the die:

========================================= =====================
figure                                    value
========================================= =====================
logic cells (no buffers, ties, pads)      39,067
standard cell area                        682,871 um2
SRAM area                                 559,083 um2
L area at 52%                             2,388,374 um2
core box W x H                            1639.20 x 1640.52 um
notch                                     546.24 x 548.10 um
die                                       2380 x 2380 um
die from the south pads / the north side  2198 um / 2062 um
========================================= =====================

These figures are from the flow run on the RTL of 39,067 logic cells, the first
netlist of the whole design. They move with the RTL until it is frozen, when
the outline is fixed.

Pad ring
--------

Each signal pad is found from its port, and each supply pad from its cell and
the side in its instance name. Pads are spread evenly over their side. On the
north and east sides the pads that face the core share the span up to the
notch, and the pad-ring supply pair stands beside the notch.

====== ========================================================================= ======
side   pads, west to east (south, north) or south to north (east, west)          count
====== ========================================================================= ======
south  ``test_mode``, ``scan_en``, ``bist_mode``, ``rst_n``, ``core_clk``,        19
       VDD, VSS, ``alarm``, ``bist_done``, ``link_tx_data[3:0]``,
       ``link_tx_clk``, ``link_tx_frame``, ``link_tx_data[7:4]``
east   ``link_rx_data[3:0]``, VDD, ``link_rx_clk``, ``link_rx_frame``, VSS,       12 + 2
       ``link_rx_data[7:4]``; IOVDD, IOVSS beside the notch
west   IOVSS, VDD, VSS, ``host_rx_data[3:0]``, ``host_rx_clk``,                   16
       ``host_rx_frame``, ``host_rx_data[7:4]``, VDD, VSS, IOVDD
north  ``host_tx_data[3:0]``, VDD, ``host_tx_clk``, ``host_tx_frame``, VSS,       12 + 2
       ``host_tx_data[7:4]``; IOVDD, IOVSS beside the notch
====== ========================================================================= ======

The core clock pad stands next to the south supply pair. A bond pad is placed
on every pad, and each port's pin is its bond pad.

SRAMs and channels
------------------

The SRAMs have all their signal pins on one long edge (the bottom edge at R0),
so they are placed in facing pairs with the pins of both macros on one
channel. From the south edge: replay bank 0 (MX, pins up), the channel, bank 1
(R0, pins down), bank 2 back to back with bank 1 (MX), the channel, bank 3
(R0). At the north edge receive bank 0 (R0, pins down) faces receive bank 1
(MX) across their channel. Every bank stands against the core's west edge, so
each channel is closed to the west and opens to the east, towards the
controller and the decoder.

A channel must carry every net of its pair east to its mouth. These run on
Metal3 and Metal5, the horizontal layers, at 0.42 um pitch, and we allow half
of their tracks::

    channel height = nets x 0.42 um / (2 layers x 0.5), rounded up to rows

The nets are counted from the netlist (tied pins left out): 281 for each
replay pair and 290 for the receive pair, which give 120.96 um and 124.74 um.
A channel also holds the flops that drive the macros and the pin registers.
Rows are cut 10 um around every macro, which also empties the 20 um between
the backs of replay banks 1 and 2.

Voted lanes
-----------

The three ``protocol_state_lane`` copies (``u_lane0`` to ``u_lane2``, kept by
synthesis) get fences of their own in a column east of the replay channels,
beside the channel mouths. Each fence is square and sized for 50% density
(132.3 um for 631 cells), and the fences stand 56.7 um apart, so that one
particle track cannot upset two copies of a register. In the placement below
the closest copies of a register are 64.3 um apart.

Power grid
----------

We sized the grid for a first estimate of 60 to 100 mW of core power at the
peak workload. This is an estimate, to be replaced by the workload's measured
power. The SRAMs' typical Liberty gives about 63 pJ a write, so a bank
accessed every cycle takes 8.4 mW, and a replay burst on all four replay banks
up to 34 mW of that estimate. At 1.25 times 100 mW each core rail carries
104 mA, and the specification's drop limit is 2% of 1.2 V, 24 mV, at that
power.

* Core ring: VDD and VSS rails of 10 um on TopMetal1 (upright legs) and
  TopMetal2 (level legs), 5 um from the core and 5 um apart, VDD outside. The
  ring follows the L. pdngen draws it around the bounding box, and the
  floorplan redraws the north-east corner as two legs along the notch's edges,
  inside the L, so that nothing enters the notch.
* Pad straps: each of the ten core supply pads has one 10 um strap straight to
  the ring rail of its net. VDD straps start on the pad's TopMetal2 rail; VSS
  straps land on the pad's TopMetal1 rail and cross the VDD rail on TopMetal1
  (north and south) or TopMetal2 (east and west). No other pad is tied to the
  core ring.
* Straps: 4 um on TopMetal1 and TopMetal2, one pair every 75.6 um. One strap of
  each layer starts 1 um inside the notch, so the ring's legs beside the notch
  fall clear of every strap. Straps cut by the notch are joined to its legs.
* Rails: Metal1 follow-pins, joined to every TopMetal1 strap by via stacks.
* SRAMs: Metal5 straps of 3 um, one pair every 20 um, cross the whole macro, so
  that its Metal4 pins (VDD! and VSS! at the pin edge, VDDARRAY! over the
  array) meet at least two straps of their net. The TopMetal1 straps above
  connect to them.

Drop at 104 mA per rail (estimate; sheet and via resistances from the
technology LEF):

=============================== ============================================== =========
element                         model                                           drop
=============================== ============================================== =========
pad strap and its vias          42 mA (twice a pad's share), 0.07 ohm strap,    7 mV
                                25-cut TopVia2 array of 0.09 ohm
ring, 10 um                     a pad's 21 mA, half each way, drawn evenly       7 mV
                                over 650 um of TopMetal1
TopMetal1/TopMetal2 mesh        plate fed at its edges, 0.4 and 0.27 ohm/sq      3 mV
via stacks and Metal1 rails     25 uA a stack, 0.04 mV along a rail              1 mV
total                                                                           18 mV
=============================== ============================================== =========

This leaves 6 mV of the 24 mV. The sign-off drop analysis, fed only at the ten
supply pads, replaces these figures.

Current density against 70% of the LEF's DC limits (TopMetal1 15 mA/um,
TopMetal2 16 mA/um, Metal5 2 mA/um):

=================== ========================== ====================
element             limit at 70%               worst current
=================== ========================== ====================
ring rail, 10 um    105 mA (TopMetal1)         42 mA
pad strap, 10 um    105 mA                     42 mA
TopMetal1 strap     42 mA                      6 mA (one column)
SRAM Metal5 strap   4.2 mA                     1.4 mA (8.4 mW a bank)
=================== ========================== ====================

Placement
---------

Placement is global placement at a target density of 0.60 with routability
driving, one site of padding each side of a cell, then slew repair to 0.75 ns
(the cells allow 2.5 ns, which costs more than a gate level at 7.5 ns), setup
repair of the worst fifth of the failing endpoints, and detailed placement.
Two tool faults shape this stage:

* Timing-driven global placement aborts in OpenSTA's required-time search on
  this design, so timing is repaired after placement instead.
* The placer charges the notch's placement blockage to every fence, which
  leaves the voted lanes no room. The blockage is lifted for global placement
  and put back after it; the notch has no rows, so no cell can land there.

The stage stops on a constraint that matches nothing, an unconstrained
endpoint or unclocked register in any mode, an SRAM outside the L, off the
grid or overlapping another, an unconnected supply pin, a supply grid that
does not reach every row and SRAM, and an illegal placement.

Results of the run on the 39,067-cell netlist, with ideal clocks and
placement parasitics, at 4 threads:

=========================================== =========================================
figure                                      value
=========================================== =========================================
setup WNS / TNS, slow corner                -0.186 ns / -0.711 ns (10 endpoints, in
                                            the decoder, controller and host credit)
hold WNS, slow / fast corner                -0.79 ns / -0.33 ns, all at SRAM ``A_DIN``
                                            pins (hold requirement 1.04 ns at slow)
utilization over the L                      52.1%, 54.8% with 64,121 um2 of repair
                                            buffers
closest voted copies                        64.3 um
run time, synthesis to placement            7 min 23 s
=========================================== =========================================

Setup repair at placement covers the worst fifth of the failing endpoints
only. Hold is not repaired before the clock tree. Every SRAM input is driven
straight from a flop, whose clock-to-output at the slow corner is well under
the macro's 1.04 ns hold time, so hold repair will put a delay cell on each
macro input, inside the channels.

Floorplan check
---------------

``make floorplan-check`` runs ``check_floorplan.tcl`` on the placed database
and fails on any of these:

================= ===============================================================
item              rule
================= ===============================================================
outline           the notch, found from the rows, is a third of the box each way
utilization       synthesized cells and SRAMs over the L within 52 +- 2%; repair
                  buffers are reported apart
notch             no instance, no wire or via, a placement blockage and an
                  obstruction on Metal1 to TopMetal2 over it
pad sides         47 signal pads on their planned sides and facing the core,
                  supply pads by side as above
SRAM orientation  each bank's orientation and edge as above, placement fixed
routing layers    top signal layer Metal5, no signal shape above it
voted lanes       the three copies of every lane register at least 20 um apart
scan chains       16 chains once scan flops exist; before that it is reported
                  as not yet judged, and ``SCAN_REQUIRED=1`` makes it a failure
================= ===============================================================
