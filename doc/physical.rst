Orizaba-D2D physical design
===========================

The chip is a square die with a pad ring on all four sides around an L-shaped
core. The north-east third of the core's bounding box is left empty for a dose
monitor planned for the next revision. The six SRAMs stand against the core's
west edge, the replay banks in the south-west and the receive banks in the
north-west, and the logic fills the rest of the L. The supply grid runs on
TopMetal1 and TopMetal2, and signals use Metal1 to Metal5.

The flow is ``flow/flow.mk`` with the scripts in ``flow/scripts``. Its stages
are synthesis (``synth.tcl``), floorplan with the scan flops, pads and power
grid (``floorplan.tcl``, ``scan_replace.tcl``, ``pads.tcl``, ``pdn.tcl``),
global placement with the spare cells (``gpl.tcl``, ``spare_cells.tcl``), placement repair and legalization
(``place.tcl``), scan stitching (``scan.tcl``), clock tree and
repair (``cts.tcl``, ``repair.tcl``), global route (``grt.tcl``),
detailed route (``route.tcl``), the final stage with its ECO rounds
(``eco_repair.tcl``, ``final.tcl``, ``final_timing.tcl``) and the GDS
(``gds.py`` with the kit's seal ring and our ``fill.py``). Each stage writes its database to ``build/orizaba/STAGE`` and runs
again only when the content of its inputs changes. ``check_floorplan.tcl``
holds the stitched design to the targets below. CI runs the flow through
global placement, stitches the chains there with the scan stage's own
procedure (``gpl_scan.tcl`` with ``scan_chains.tcl``, into
``build/orizaba/gpl_scan``, which no later stage reads), and runs the early
sign-off and ``check_floorplan.tcl`` on that database.

Core and die size
-----------------

The RTL was frozen at commit 1083e6d and changed once after, at commit
0a55062 (the replay write data select, for run 025's setup miss). The core
below is set from the synthesized cell area of 0a55062: 37,049 logic cells
and 745,325 um2 with scan flops, which with the SRAMs at 52% give an L of
2,508,477 um2, drawn as 2,506,202 um2 in a 1680.00 x 1678.32 um box, and a
2420 um die (the floorplan of run 028). The RTL of 1083e6d gave 746,816 um2,
a 1681.0 x 1682.1 um box and a 2421 um die (runs 022 to 025).

The replay controller's mends of commit 24772a3 took the cells to 37,169
logic cells and 747,090 um2, whose L at 52% would be a 1680.96 um core and a
2421 um die (run 063), over the specification's die of at most 5,856,400 um2.
The floorplan now holds the die at 2420 um whenever the pads fit in it, and
the core keeps the box that the die leaves, 1680.00 x 1678.32 um, the L of
the RTL freeze, at 52.1% (commit 2697cdb).

The core is sized from the synthesized cell area at 52% utilization over the
L, where the utilization is the cell and SRAM area over the area of the L. The
L is a box of W x H with a W/3 x H/3 corner removed, so its area is 8/9 of the
box, and the box is square::

    A_L = (A_cells + A_SRAM) / 0.52
    W = H = sqrt(9/8 * A_L)

``A_cells`` counts every standard cell of the synthesized netlist once ABC's
buffers are removed (placement buffers what needs it), with every register
already swapped for its scan flop. ``A_SRAM`` is six times 784.48 x 118.78 um.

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
logic cells (no buffers, ties, pads)      37,137
standard cell area, scan flops included   745,805 um2
SRAM area                                 559,083 um2
L area at 52%                             2,509,401 um2
core box W x H                            1680.00 x 1678.32 um
notch                                     560.16 x 559.44 um
die                                       2420 x 2420 um
die from the south pads / the north side  2198 um / 2048 um
========================================= =====================

These figures are from the flow run on the RTL at ``DECODER_WIDTH`` 16. They
move with the RTL until it is frozen, when the outline is fixed.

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
(R0), and receive bank 1 back to back with bank 3 (MX, pins up). Receive
bank 0 stands at the north edge (R0, pins down) and faces receive bank 1
across the rest of the west column, which is their channel. Every bank stands
against the core's west edge, so each channel is closed to the west and opens
to the east, towards the controller and the decoder.

No bank turns its back to open rows. In the first arrangement the receive pair
stood together at the north edge, and the rows between the two pairs lay
behind replay bank 3. The placer put cells of bank 3's channel there, and
their nets crossed the macro, where Metal2 and Metal3 are blocked and Metal4
has only the gaps between its stripes: 1,579 of the 1,878 overflow of global
routing lay across bank 3 (see the record of the SRAM pin grid).

A channel must carry every net of its pair east to its mouth. These run on
Metal3 and Metal5, the horizontal layers, at 0.42 um pitch, and we allow half
of their tracks::

    channel height = nets x 0.42 um / (2 layers x 0.5), rounded up to rows

The nets are counted from the netlist (tied pins left out): 281 for each
replay pair and 290 for the receive pair, which give 120.96 um and 124.74 um.
A channel also holds the flops that drive the macros and the pin registers.
Rows are cut 10 um around every macro, which also empties the 20 um between
the backs of replay banks 1 and 2 and those of replay bank 3 and receive bank 1.

The SRAM's signal pins are 0.26 um squares on Metal2 along its pin edge, and
the router reaches a pin only where a horizontal track (0.42 um pitch from the
die origin) crosses it. Stacked by macro heights, channels and halos, three
banks had their pin rows between tracks, and the router found none of their
157 pins on the grid. The floorplan therefore moves each bank by the least
amount on the 5 nm grid, up from the south edge or down from the north edge,
that puts a track at least 0.06 um inside its pin row. The banks move by 0.14
to 0.62 um.

The placer is left to place the registers wired to the bank pins. Runs 022
and 023 fenced them along each bank's pin edge, and then also the registers
that load all 256 bits of ``replay_data_out``, in front of the channel
mouths. Both overflowed at global routing across replay banks 2 and 3 (about
1,700 gcells without capacity, against 25 without fences): about 250 nets
run between the receive region north of receive bank 1 and the replay
channels in every placement, and the only way round the column is the
corridor east of its end, which the fences filled. The corridor is kept free
of fences other than the voted lanes.

Without fences the column still overflowed in run 024 (896 gcells without
capacity): half of it in the west pad ring, where nets went round the
column's west end, and half in stripes over replay banks 2 and 3. The column
therefore stands 50.4 um east of the core's west edge, and that corridor has
no rows from the south edge up to receive bank 1's halo, so that its tracks
carry the nets that go round the column. Run 025 overflowed in four gcells
on tracks, none without capacity.

The channel between replay banks 2 and 3 is where global routing
overflowed. Every run from run 030 to run 045 had the same first global
route, with 10 overflow in gcells without capacity and 78 on tracks, all
between y = 849.6 and 1000.8 um, in the channel (868.2 to 989.3 um) and in
the gcell rows over the banks' edges:

* On tracks, the channel carries 20 to 22 horizontal tracks a gcell at a
  Metal3 derating of 0.5, and the demand exceeded that by one to four near
  its closed west end (x = 425 to 580 um) and at its east mouth (x = 1109 to
  1195 um). The markers stand in the gcell columns of the TopMetal1 straps'
  via stacks (545.4, 1150.2 and 1188.0 um). Each stack's TopVia1 lands on a
  Metal5 pad that pdngen widens to 0.62 um with a fill shape, which takes two
  of a gcell's 17 Metal5 tracks (run 051).
* Without capacity, a few nets took a path over the east ends of the banks,
  where the banks block Metal1 to Metal4 and Metal5 is blocked for signals.
  They take that path only while the mouth is full.

Release 1.1 frees tracks in the channel: global routing derates Metal3 by 0.3
instead of 0.5, which gives each gcell of the channel about three more
horizontal tracks. Run 048's first global route had no overflow, and it
routed in detail with no violation. Run 051 took the stacks out of the
channel's Metal5 instead (Via4 and TopVia1 only on the first and last rail
under each strap, joined by a Metal4 bar), which also gave a first route
without overflow, but it was not routed in detail and it doubled the current
through the Via4 stacks at the bars' ends in the drop estimate, so it is not
in the flow. Taking whole stacks out at the congested columns left 3 on
tracks and put a rail section end at 116.8 uA, over the 98.6 uA budget of the
``rails`` step.

Voted lanes
-----------

The three ``protocol_state_lane`` copies (``u_lane0`` to ``u_lane2``, kept by
synthesis) get fences of their own in a column east of the replay channels,
beside the channel mouths. Each fence is square and sized for 50% density
(132.3 um for 631 cells), and the fences stand 56.7 um apart, so that one
particle track cannot upset two copies of a register. In the placement below
the closest copies of a register are 64.3 um apart.

Host credit registers
---------------------

The host credit counter's grant compares the transmitter's free build
places, which come from the voted lanes through about 4.4 ns of logic at the
slow corner, with the credits already promised, and its result feeds the
``granted`` and ``outstanding`` registers. The compare sits between the link
control and the host payload registers, south-west of the fill band. Left to
the placer, ``granted[2..7]`` went 950 um west, beside the host serializer's
compare with ``granted_sent``, and the grant crossed the core on 13 wire
buffers (1.75 ns): the place stage missed setup there by 0.385 ns in run 061
and by 0.916 ns in run 065, where the die is held at 2420 um.

The floorplan therefore places the counter's 13 registers (``granted``,
``outstanding``, ``take_holdoff``) four to a row on every second row from
(1409.28, 1171.80) um, 20.16 um apart, and fixes them; global placement
places the logic round them and then frees them, so that repair and
legalization may move them. The serializer reads ``granted`` a cycle later,
and the path out to it had 3.4 ns to spare in run 065. A region for the
registers was tried first: global placement's timing-driven repair stopped
on it (``RSZ-2008``, no wire step for a pin of a voted lane). With the
registers fixed, run 067's place stage met setup with 0.218 ns to spare
(led by the transmitter's build header) and its clock tree stage with
0.244 ns.

Power grid
----------

We sized the grid for a first estimate of 60 to 100 mW of core power at the
peak workload. The workload's peak window later measured 75.0 mW of core
power, and 115.9 mW with the pads, which the core grid does not carry
(run 040). The SRAMs' typical Liberty gives about 63 pJ a write, so a bank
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
  each layer starts 0.5 um inside the notch, so the ring's legs beside the notch
  fall clear of every strap, 5.3 um from the strap below or beside them (at
  1 um they stood 4.8 um away, short of the 5 um that TM2.bR recommends).
  Straps cut by the notch are joined to its legs.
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

Parasitics and repair margins
-----------------------------

The platform's ``setRC.tcl`` gives each cut 2 ohms (0.4 and 0.22 on the top
vias) and writes that into the technology, which extraction then reads. The
technology LEF gives 20 ohms a cut for Via1 to Via4, 4 for TopVia1 and 2.2
for TopVia2, and the sign-off extracts with those. On run 025's routed
database the worst setup path read -1.661 ns on the flow's extraction and
-2.309 ns on the sign-off's, every stage 5 to 7% slower there. The flow's
estimates and extraction now take the LEF's values (``setup.tcl``).

The sign-off takes the extraction rules as its typical corner and scales
their capacitance by 1.12 at the slow corner and by 0.88 at the fast one. The
flow's extraction scales the same way (``extract.tcl``), and since release
1.1 so do its estimates (``setup.tcl``), which until then took the nominal
capacitance at every corner. Every repair before routing then aimed short:
run 045 reached +0.152 ns of setup after the clock tree and -1.015 ns on its
routed database.

Estimates still understate the routed wires, so every slew repair keeps 20%
of the slew and capacitance limits in hand (run 025 missed the slew limit at
97 pins and the capacitance limit at 17 at sign-off), setup is repaired to
0.15 ns at placement, after the tree and at global route, and hold at global
route to 0.1 ns. Repair may not use ``sg13g2_buf_1``: in run 045 the worst
path at global routing ran through ``buf_1`` fanout buffers of 0.28 to 0.31 ns
each, and on the 1.0 flow's routes through five of them at 0.43 to 0.57 ns. Splitting nets over 600 um as well added 1,078 buffers at global
route in run 027, together with closer TopMetal1 straps it overflowed the
global route by 436, and it was left out.

Placement
---------

Placement is global placement at a target density of 0.60, driven by timing
and routability, with one site of padding each side of a cell, then slew
repair to 0.75 ns (the cells allow 2.5 ns, which costs more than a gate level
at 7.5 ns), setup repair of every failing endpoint to 0.15 ns, and detailed
placement.

Timing-driven global placement repairs and rebuffers the netlist at two
overflows (0.64 and 0.20, the tool's defaults), weights the nets of the worst
paths from the slacks that follow, and keeps the buffers and sizes of those
repairs, so that the place stage starts from buffers placed with their loads.
``gpl.tcl`` joins the new cells to the supply nets. The mode had been left
off since the first placements after an abort in OpenSTA's required-time
search (``RequiredCmp::requiredsSave``), which did not recur with OpenROAD
26Q2 in seven placements of run 047.

The placer charges the notch's placement blockage to every fence, which
leaves the voted lanes no room. The blockage is lifted for global placement
and put back after it; the notch has no rows, so no cell can land there.

On run 045's floorplan at 8 threads:

=================================== ================= ================= =================
place stage                         run 045           run 046           run 047
=================================== ================= ================= =================
global placement                    routability       routability       timing-driven
estimates and repair                release 1.0.1     release 1.1       release 1.0.1
setup WNS / TNS, all corners (ns)   -0.123 / -0.810   +0.035 / 0        +0.514 / 0
=================================== ================= ================= =================

Global placement is a stage of its own (``gpl.tcl``), and the repair and
detailed placement start from its database in a new session
(``place.tcl``). The split changes no result: run 043 rebuilt both from run
041's floorplan and the placed and scanned databases were byte for byte
run 041's.

The stages stop on a constraint that matches nothing, an unconstrained
endpoint or unclocked register in any mode, an SRAM outside the L, off the
grid or overlapping another, an unconnected supply pin, a supply grid that
does not reach every row and SRAM (checked once the placement is legal), and
an illegal placement.

Results of the run at ``DECODER_WIDTH`` 16, with scan flops, ideal clocks and
placement parasitics, at 6 threads:

=========================================== =========================================
figure                                      value
=========================================== =========================================
setup WNS / TNS, slow corner                -0.525 ns / -0.749 ns (worst at
                                            ``bist_fail``, the BIST compare that
                                            gathers all six SRAMs)
hold WNS / TNS                              -0.675 ns / -152.8 ns, at SRAM ``A_DIN``
                                            pins (hold requirement 1.04 ns at slow)
utilization over the L                      52.2%, 54.6% with 60,019 um2 of repair
                                            buffers
closest voted copies                        64.3 um
=========================================== =========================================

Setup repair at placement covers the worst fifth of the failing endpoints
only. Hold is not repaired before the clock tree.

Scan
----

The floorplan swaps each register for its scan twin (``sg13g2_sdfrbpq_1``)
before it sizes the core, with the scan enable on the ``scan_en`` pad's output
and each scan input on its own flop's output until stitching. OpenROAD's
``scan_replace`` crashes on this kit once the power grid exists, and its
``execute_dft_plan`` adds no lockup latches, so both steps are our own odb
scripts.

After placement ``scan.tcl`` stitches 16 chains by location. Chains 0 to 7
enter on ``link_rx_data[7:0]`` and leave on ``link_tx_data[7:0]``, chains 8 to
15 enter on ``host_rx_data[7:0]`` and leave on ``host_tx_data[7:0]``, each
through its ``u_scan_out`` multiplexer. The scan input pins are timed in the
functional mode too, so every chain starts on registers of its own receive
branch, which are timed against the receive clock like the pins. The other
registers are cut into 16 blocks of equal count, four bands by height and four
blocks across each band, the east blocks for the link chains and the west
blocks for the host chains. Within a block a chain runs in a serpentine of
20 um strips, with the transmit-branch registers last. Where a chain changes
clock branch, a lockup latch (``sg13g2_dllrq_1``, reset tied high) clocked by
the launching branch holds the data for half a cycle. Each synchronizer's
first stage is followed in its chain by its own second stage, wherever
location had put that flop, so the first stage's output feeds no other flop
in shift and no chain ends on it (25 pairs). A link from a synchronizer's
second stage, or from a flop whose output drives more than eight functional
loads, goes through a ``sg13g2_buf_1``
beside the flop that it feeds, so that hold repair of the shift path delays
that branch alone: in run 025 it put 1.8 ns of delay cells on the output of
the functional reset synchronizer, ahead of the whole reset tree, whose
recovery then missed. In run 021 the host read
pointer's first stage fed the next flop of its chain, which sign-off's
crossing check failed. ``build/orizaba/scan/scan_chains.rpt`` lists each
chain with its length, lockups, spare flops and first and last flop.

The spare flops (see below) are stitched like every other flop. A chain holds
none to five of them and comes out three or four flops longer, since the
blocks are cut to equal counts. Run 053 added the spare cells alone to run
045's routability-driven global placement, which left every other cell where
it was, and stitched 408 to 420 flops a chain (CI's stitching on the global
placement: 409 to 420, against 406 to 416 without spares). Run 049 is the
flow of release 1.1, with timing-driven global placement.

================================ ================ ======================= =======================
figure                           run 041          run 053                 run 049
================================ ================ ======================= =======================
scan flops                       6,576            6,629, 53 of them spare 6,629, 53 of them spare
chain lengths                    405 to 416       408 to 420              407 to 421
lockup latches                   18               18                      21
synchronizer pairs               25               25                      25
buffered chain links             25               25                      25
================================ ================ ======================= =======================

Run 010 stitched 6,564 flops with 20 lockup latches, on the RTL of that time.

Spare cells
-----------

The base carries spare cells, so that a later logic fix can be made by
changing metal and vias alone. ``spare_cells.tcl``, sourced by ``gpl.tcl``,
adds them right after global placement, so that CI's stitching and the place
stage both see them, and detailed placement then legalizes them (2.0 um of
movement on average and 15.1 um at most in run 053).

* Each cluster holds two ``sg13g2_inv_2``, a ``sg13g2_nand2_2``, a
  ``sg13g2_nor2_2``, a ``sg13g2_mux2_1``, a ``sg13g2_buf_4`` and a
  ``sg13g2_sdfrbpq_1``, with a ``sg13g2_tiehi`` and a ``sg13g2_tielo`` of its
  own. The number of clusters is 1% of the logic cells (the synthesized cells
  without buffers and ties) over seven: 53 clusters, 371 spare cells (1.00% of
  37,049) and 106 tie cells, 7,789 um2 in all.
* Six clusters stand among the registers of each of three units: the host
  port (``u_core.u_host``), the replay and scrub controller
  (``u_core.u_link.u_control`` without the lane copies, which stand in their
  fences) and the decoder's control (``u_core.u_link.u_decoder`` outside its
  syndrome, locator, Chien search, word FIFO and CRC units). The unit's placed
  registers are cut into three bands by height and each band into two halves,
  all of equal count, and a cluster stands at the median register of each
  part. The other 35 clusters are spread over the L one at a time, each on
  the free site farthest from every cluster before it.
* A cluster stands on one row that holds all nine cells, 10 um clear of the
  lane fences and the notch and at least 200 um from either end of an SRAM
  channel, since the channel between replay banks 2 and 3 overflows at its
  ends (see SRAMs and channels).
* Cluster ``spare_<unit><k>`` (unit ``host``, ``control``, ``decoder`` or
  ``spread``) holds the cells ``_inv0``, ``_inv1``, ``_nand``, ``_nor``,
  ``_mux``, ``_buf``, ``_flop``, ``_tiehi`` and ``_tielo`` on the nets
  ``_high``, ``_low`` and ``_flop_q``, so ``spare_*`` finds every one.
* The inverters and the NAND2 take the tie-high cell, the NOR2, the mux and
  the buffer the tie-low cell, eight loads at most on either (the kit's
  fanout limit). Every combinational output is open.
* The flop is clocked from ``core_clk_core``, the core clock pad's output
  ahead of the tree, with ``RESET_B`` on the tie-high cell, ``D`` on the
  tie-low cell, ``SCE`` on ``scan_en_core`` and ``SCD`` on its own ``Q``
  until stitching, as the floorplan leaves every register. The scan stages
  then stitch it by location like any other flop.
* The combinational cells and the ties are ``dont_touch``, so that repair and
  buffer removal leave them. The script joins them to their supply before it
  sets that, since ``global_connect`` passes ``dont_touch`` cells by. The
  flops are not ``dont_touch``, because the tree builder stops on such a sink
  (``ODB-0370``), and they get their clock from the tree.

In run 053 every spare cell survived the place and scan stages' repair:
477 ``spare_*`` instances (371 spare cells and 106 ties) after each, 424 of them
``dont_touch``, and all 318 combinational outputs still open. The place stage
read a setup WNS of -0.124 ns and a TNS of -0.795 ns at the slow corner, where
the main flow's place stage read -0.123 ns and -0.810 ns.

A spare flop that an ECO takes into use stays in its chain, and its reset is
tied off, so a function that needs the reset rewires ``RESET_B`` too. An ECO
that uses spare cells fails the floorplan check's ``spare_cells`` item, which
holds the base. The ECO has its own sign-off configuration.

The checks treat the spare cells as follows:

=============================== ==================================================
check                           spare cells
=============================== ==================================================
scan stitching                  spare flops are on the core clock branch and are
                                stitched by location, and the log and the chain
                                report count them by chain
floorplan check, utilization    spare area is reported apart, like repair
                                buffers, and is not in the 52 +- 2%
floorplan check, spare cells    1 +- 0.25% of the logic cells, every cluster
                                complete, inputs tied, combinational outputs
                                open, ``dont_touch`` on all but the flop, none in
                                a fence
floorplan check, scan chains    spare flops are counted, and every scan flop must
                                be reached from one of the 16 chain heads
own check ``netlist_scan``      shifts through every chain, spare flops included.
                                The netlist's spare flops must equal the chain
                                report's, and every spare gate must have its
                                inputs on ties and its outputs open
own check ``netlist_capture``   a spare flop captures its tied ``D`` (0) like
                                any other flop
own check ``netlist_reset``     spare flops have no reset and feed only the next
                                scan input, so no control output depends on them
own check ``netlist_bist``      on no BIST path
own check ``scan_capture``      a constant ``D``, so no capture path is added
own check ``utilization``       judges the synthesized area of the floorplan
                                report, and the final cell count includes them
early sign-off                  passes, with the spare flops as timed endpoints
                                (48,235 against 48,076 on the main flow's
                                stitched global placement)
sign-off equivalence            spares need no entry (``signoff help closing``,
                                ECOs), and a spare flop's ``Q`` feeds only a scan
                                input, which the functional mode leaves unused
sign-off LVS                    each pin of each instance against the database's
                                net (``signoff help decks``). An open output has
                                no net, a tied input its tie net
sign-off power                  activity of 95% of the pins (``signoff help
                                layout``). Spare inputs are constant, outputs
                                open, and the flops' clock pins toggle
=============================== ==================================================

The sign-off rows are what the command's help says. None of those checks has
been run with the spare cells, nor any own check on a final netlist. The four
netlist simulations passed on a netlist written from the scan stage's
database of run 053, which has no clock tree yet:

* scan measured 16 chains of 408 to 420 flops, as the chain report gives;
* capture compared 52,028 bits in eight patterns, every flop in the last
  three, spare flops included;
* reset found the six control outputs known throughout;
* BIST ended after 2,571 cycles with ``alarm`` low.

On that netlist the scan check's netlist tool also failed as it should on a
copy in which one spare inverter takes its input from the spare flop
(``spare_host0_inv0/A not tied``).

.. Generated by flow/scripts/spare_table.py (make spare-table) from build/orizaba/scan/orizaba_chip.odb.
   Do not edit: regenerate it with make spare-table.

The table is generated by ``flow/scripts/spare_table.py`` from the database of
run 067. It lists 53 clusters: 6 beside the host port, 6 beside the replay and
scrub controller, 6 beside the decoder's control, 35 spread over the L.

==============  ======================================  ======  ======  ================================================================  =====
cluster         where                                   x (um)  y (um)  cells                                                             chain
==============  ======================================  ======  ======  ================================================================  =====
spare_host0     beside the host port                    1637.5  994.1   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  3
spare_host1     beside the host port                    1735.4  924.2   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  3
spare_host2     beside the host port                    1325.5  1239.8  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  5
spare_host3     beside the host port                    1632.2  1175.6  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  4
spare_host4     beside the host port                    413.5   1517.7  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  15
spare_host5     beside the host port                    1071.6  1549.8  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  6
spare_control0  beside the replay and scrub controller  1339.9  464.9   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  8
spare_control1  beside the replay and scrub controller  1687.4  548.1   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  0
spare_control2  beside the replay and scrub controller  1242.5  841.0   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  11
spare_control3  beside the replay and scrub controller  1607.5  742.8   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  0
spare_control4  beside the replay and scrub controller  640.8   1392.9  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  13
spare_control5  beside the replay and scrub controller  1102.8  1358.9  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  12
spare_decoder0  beside the decoder's control            1138.6  1430.7  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  12
spare_decoder1  beside the decoder's control            1405.7  848.6   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  10
spare_decoder2  beside the decoder's control            573.8   1564.9  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  15
spare_decoder3  beside the decoder's control            1187.8  1563.0  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  7
spare_decoder4  beside the decoder's control            1045.2  1634.8  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  6
spare_decoder5  beside the decoder's control            1296.5  1646.2  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  7
spare_spread0   spread over the L                       663.8   517.9   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  9
spare_spread1   spread over the L                       801.1   960.1   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  11
spare_spread2   spread over the L                       2020.1  1381.6  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  4
spare_spread3   spread over the L                       1358.6  2037.4  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  7
spare_spread4   spread over the L                       759.4   1899.5  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  14
spare_spread5   spread over the L                       2020.3  379.9   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  1
spare_spread6   spread over the L                       398.4   1899.5  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  15
spare_spread7   spread over the L                       2021.3  720.1   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  1
spare_spread8   spread over the L                       2020.1  1060.3  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  2
spare_spread9   spread over the L                       959.3   580.2   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  9
spare_spread10  spread over the L                       1117.9  1899.5  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  7
spare_spread11  spread over the L                       400.1   1260.6  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  13
spare_spread12  spread over the L                       857.8   1262.5  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  12
spare_spread13  spread over the L                       798.2   1661.3  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  6
spare_spread14  spread over the L                       1780.1  1381.6  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  4
spare_spread15  spread over the L                       1519.9  1379.7  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  5
spare_spread16  spread over the L                       1538.9  379.9   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  8
spare_spread17  spread over the L                       577.4   1782.3  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  14
spare_spread18  spread over the L                       1436.9  1058.4  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  10
spare_spread19  spread over the L                       1840.1  1181.2  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  4
spare_spread20  spread over the L                       1801.4  379.9   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  0
spare_spread21  spread over the L                       1819.7  701.2   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  1
spare_spread22  spread over the L                       838.8   1459.1  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  13
spare_spread23  spread over the L                       1240.1  642.6   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  9
spare_spread24  spread over the L                       1361.3  1840.9  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  7
spare_spread25  spread over the L                       1239.1  1041.4  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  11
spare_spread26  spread over the L                       938.6   1820.1  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  6
spare_spread27  spread over the L                       1440.2  638.8   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  8
spare_spread28  spread over the L                       1338.7  1440.2  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  5
spare_spread29  spread over the L                       1919.3  538.6   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  1
spare_spread30  spread over the L                       1921.0  877.0   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  2
spare_spread31  spread over the L                       402.0   1701.0  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  15
spare_spread32  spread over the L                       958.6   901.5   2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  11
spare_spread33  spread over the L                       1999.2  1217.2  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  4
spare_spread34  spread over the L                       1477.7  1222.8  2 inv_2, nand2_2, nor2_2, mux2_1, buf_4, sdfrbpq_1, tiehi, tielo  5
==============  ======================================  ======  ======  ================================================================  =====

.. End of the generated spare cell table.

Clock tree
----------

The tree follows the clock plan of the specification:

* the ``core_clk`` pad drives every core register, both dividers, the six
  SRAMs (``A_CLK`` and ``A_BIST_CLK``) and the core-clock inputs of the test
  clock muxes;
* the ``link_rx_clk`` and ``host_rx_clk`` pads drive their capture registers
  through the test clock muxes;
* each divider drives its transmit port registers through a test clock mux.

The kit's fanout limit of 8 binds clock nets too, so leaves are clustered by
eight at most, and the trunk is buffered every 200 um (the register tree is 9
to 10 buffers deep). The tree builder gives the SRAMs a short tree of their
own, which clocked them about a nanosecond ahead of the registers. Each SRAM
clock pin therefore gets a ``sg13g2_buf_8`` of its own beside its tree leaf,
which drives the wire to the SRAM alone, and then ``sg13g2_dlygate4sd1_1``
cells at the pin until it lies within 0.6 ns ahead of the registers' mean
arrival at the slow corner, where the port budgets count from
(``build/orizaba/cts/sram_clocks.rpt``). The SRAMs are left ahead because a
read takes 5.6 ns from ``A_CLK`` at the slow corner. In the first routed pass
the pins had been brought within 0.25 ns on placement parasitics, and replay
bank 3's ``A_CLK`` arrived 0.92 ns after its read registers' clock once
routed. In run 025 the delay cells stood at the SRAM's corner, up to 400 um
from the pin, and the last one gave 1.01 ns of slew at ``A_CLK``, which
raised the SRAM's hold time from about 1.0 to 1.25 ns at the slow corner. In
run 027 they stood at the pin without the buffer, and one leaf drove 0.339 pF
of wire to four clock pins: ``A_CLK`` arrived 0.8 ns later on global routes
than placement had estimated.

Repairs follow the tree builder.

* The builder buffers a tree's levels only every 200 um, so a tree whose
  sinks lie close together gets a root that drives every branch: in run 071
  the link receive tree's sinks, in 240 x 90 um, gave its root 16 loads,
  over the kit's fanout limit of 8, and the sign-off's electrical check
  failed in every mode and corner. A tree driver with more than eight loads
  now keeps at most eight: its loads are split, in order along the longer
  side of their box, into the fewest groups of eight or less, each behind a
  buffer of the driver's own cell at the group's centre (run 072: the link
  receive root, two ``sg13g2_buf_16``).
* The ``core_clk`` pad drove the wire to both root buffers alone: in run 029
  580 fF (512 fF allowed) with 1.64 ns of slew at the slow corner (1.2 ns
  allowed), and 1.21 ns through the register tree's root buffer. The pad
  stands south of the SRAM column, which no signal crosses, so the wire runs
  round the column's east end. Two ``sg13g2_buf_16`` now split it, one at the
  placeable point nearest the pad and one nearest halfway from there to the
  root buffers, each reached from the one before by an L-shaped path that
  crosses no SRAM and no routing blockage.

* A register more than 200 um from its clock driver moves to the nearest
  clock net of its own tree with fewer than eight sinks. The builder had hung
  a replay read register on a branch buffer 770 um away, which gave 1.7 ns of
  clock slew once routed, and receive FIFO registers on branch buffers 200 um
  away (32 registers moved in run 024).
* In scan the receive domains take ``core_clk`` through their test clock
  muxes, which the builder hangs on leaves of its macro tree. Behind the
  receive tree that put the receive port registers 2.4 ns after the core
  registers' mean at the slow corner, where 1.5 ns is allowed. Each receive
  mux now takes ``core_clk`` from the nearest second-level buffer of the
  register tree, about 1.8 ns after the pad; on run 022's tree this brought
  the receive port registers within 0.3 ns of the mean.
* A receive port register (capture register, or a chain head that takes a
  receive pin as its scan input) more than 0.25 ns ahead of the latest of its
  interface gets delay cells on its clock pin (one in run 024).
* Each lockup latch takes the nearest leaf, with room, of the tree that
  clocks its launching flop. The builder had hung four of them on a repair
  buffer 800 um away (290 ps of clock slew in run 025, where 150 ps are
  allowed). A latch launched from a receive tree moves beside its launching
  flop before the tree is built, since that tree's leaves lie by the
  receive pads; its output then runs to the core flop that it feeds, between
  clocks that are asynchronous in the functional mode. A latch launched from
  the core tree stays beside the flop that it feeds: moved, the latches
  ahead of the transmit port registers gave a half-cycle path into the port
  registers' scan inputs (-1.26 ns on global routes in run 027).

The receive latches move ahead of the tree because the builder takes each
tree's sinks as they stand and places the tree's root within their region;
in runs 069 and 071 the test clock mux that drives a receive tree stood
beside its root after the stage. Until run 069 the latches moved
after the tree, and seven latches launched from the host receive domain,
beside the core flops that they feed as far off as (1308, 378) um, widened
that tree's sink region from the capture cluster by its pads to
(382, 380)-(1309, 1677) um. The root and the mux stood south of receive
bank 1 at (846, 975) um, the average sink had 1,376 um of clock wire, and
one branch ran east, north and back west round the bank to sinks near
(500, 1560) um. The two stages of the host beat FIFO's read-pointer
synchronizer were clocked 0.47 ns apart at the fast corner, and in the scan
mode a beat FIFO chain head came 1.561 ns after the mean of the port
registers (run 069). With the latches moved first (run 071), the host
receive root and mux stand in the cluster at (450, 1474) um, the average
sink has 202 um of clock wire, the tree is three levels deep under a root
with eight branches, and the host port registers' clocks arrive 1.112 to
1.147 ns after the pad at the slow corner on placement parasitics (the
latest at 2.358 ns in run 067). The link receive tree's average sink wire
went from 1,102 to 119 um, and its latest port register from 1.794 to
1.152 ns. Each receive
mux's core-clock tap then runs further, 462 um (host) and 591 um (link)
from its second-level buffer of the register tree.

Each voted copy register drives the voters of all three lanes, whose fences
stand 49 um apart, so a copy's output runs up to 400 um to the farthest lane.
Repair did not buffer these nets (``RSZ-0075``, ``makeBufferedNet failed``,
on the copy registers in run 029), and there ``copy2[6]`` drove 0.42 pF with
1.35 ns of slew into the worst setup path at sign-off (-0.92 ns). Each copy
output now gets one ``sg13g2_buf_4`` for each other lane, in its own lane's
fence beside the register, which drives that lane's loads alone (431 buffers
in run 030). A buffer serves one copy only, so an upset in it is an upset of
that copy, which the other two outvote.

The constraints are then read again with ``clock_tree_built`` set, which
propagates every clock. Repair runs one mode at one corner per session, since
with several corners loaded a divided clock gets the slow corner's latency up
to its divider at the fast corner too, and hold repair then chases misses that
sign-off, one corner at a time, does not see. The order is the functional
mode at the slow corner (slew, setup and the SRAM inputs' hold), then its hold
at the fast corner, the scan mode at slow (slew, setup of the reset bypass,
hold of the shift paths) and fast, the BIST mode at slow and fast, and last
the functional mode's setup at slow again. In the first pass every mode met
setup and hold after these sessions on placement parasitics (worst +0.027 ns,
hold of the scan mode at the slow corner). Setup repair can string a dozen
``rebuffer`` cells one after another on a path and then give up on it; chains
of three or more are removed before every setup repair (79 cells on a host
read path after run 024's placement, which took its slack from -1.77 ns to
-0.35 ns before any other repair).

Two steps were added to the tree stage for release 1.1, both of which the ECO
rounds had done after routing until then:

* Registers that setup repair leaves under the 0.15 ns margin, where every
  path out of them has 1 ns to spare, get three buffers between their leaf
  clock net and their clock pins (``skew.tcl``), and setup is repaired again.
  The global-route stage does the same on the global routes, since the tree
  is balanced on its builder's own wire model and the routes take some
  branches round the SRAM column: in run 045 the decoder's output registers
  were clocked 0.62 ns after the scrub capture registers that they launch
  into.
* The first repair session, at the fast corner, moves clock buffers off
  Metal1 rail sections whose estimated current is over half the
  electromigration check's limit (``rails``, see Routing). Half, because the
  clock nets' wires are estimates here: the section end that read 119.6 uA on
  run 045's routed database read 75.0 uA on its tree stage. In run 048 the
  step moved four buffers, and the routed database's worst section end read
  97.6 uA against the ECO step's budget of 98.6 uA.

A falling data bit left its pin 0.33 ns before the rising forwarded clock at
the fast corner, because the 16 mA pad rises slower than it falls. Each
transmit data and frame pad gets three ``sg13g2_dlygate4sd3_1`` cells at its
input, from the 4.8 ns or more of setup slack that these outputs had at the
slow corner in run 025, and the flow's repair leaves the output hold checks
to sign-off, since ``repair_timing`` can stop where a forwarded clock is the
data. With two cells, run 025 missed output hold at ``host_tx_data[4]``,
``[6]`` and ``[7]`` by up to 0.20 ns at the fast corner.

The mode pins are held by case analysis in every mode, and repair passes a
constant net by. After the tree ``scan_en``, ``test_mode`` and ``bist_mode``
are released for one slew repair, which gives them their buffer trees: in
run 025 ``test_mode``'s 88 loads hung on its pad's output with 2.93 ns of
slew at the slow corner.

Routing
-------

Global routing uses Metal2 to Metal5 with capacity reductions of 0.65 on
Metal2, 0.3 on Metal3 and 0.15 on Metal4 and Metal5, since a crowded Metal2
slows detailed routing most. Metal3 was reduced by 0.5 until release 1.1;
the SRAM channels' nets run east on it, and at 0.5 the channel between
replay banks 2 and 3 overflowed (see SRAMs and channels). The overflow
figures are the router's own total, split by its congestion report into
gcells without capacity and gcells with tracks, and the two must add up to
it (``global_route_with_overflow`` in ``reports.tcl``): the router writes no
report when nothing overflows, and run 048's stage first read a stale one.

Before the first route, the stage blocks Metal5 for signals over every
SRAM's outline. An SRAM blocks Metal1 to Metal4 over its whole outline, and
its macro grid draws Metal5 VDD and VSS stripes across it, so a net can cross
a bank north to south only with a wrong-way Metal5 segment over a stripe.
Global routing let nets do so, and the router left one such short with VDD
or VSS over replay bank 3 in runs 028 and 029. Nets now pass a bank round its
ends.

Before the first route, the stage also puts an antenna diode
(``sg13g2_antennanp``) beside each SRAM input pin and beside each gate that
an SRAM output drives (``sram_diodes.tcl``): 1,692 and 384 in run 080.
OpenROAD's antenna check reads an SRAM's pins from its LEF, and sees neither
the metal nor the gates inside the macro. Measured on the GDS with the
macros' own layout, and with a driver or diode counted only from the metal
that joins it (our own check ``antenna_strict``), nets at the SRAMs' edges
break the rule where ``check_antennas`` and the sign-off pass: run 075's
layout, rebuilt as run 079 without these diodes, had four SRAM input nets
over the limit, the worst at 261.6 against 200 on Metal4 in receive bank 1
(``runs/079-sram-antenna-diodes.rst``). With them, run 080 has no SRAM gate
over a limit, and one standard-cell net at 200.4 on Metal3, which the check
fails and ``signoff/pending`` lists.
Every input is served, clock, tied and BIST pins included, since a new route
moves such faults from net to net. Each ECO round places a diode again where
its repairs left an SRAM pin, or a gate that an SRAM output drives (a
repeater on an SRAM output is one), without a diode of its net within 50 um,
and routes those nets with the others that it changed; the final stage
reports what is left without (``build/orizaba/final/sram_diodes.rpt``). In
run 080 the first round placed 69, and every round placed one again at
eight inputs at replay bank 2's west end, whose diodes legalization puts
over 50 um from the pins (43 to 66 um north of them on the four nets read):
those eight pins each have six diodes, and the final report lists them.

After global routing, slew and setup are repaired on the global routes'
parasitics at the slow corner, registers still under the setup margin with
time to spare after them get later clocks (``skew.tcl``, see Clock tree),
the design is routed globally again and setup repaired once more, and hold
is repaired at the slow corner on placement estimates to 0.1 ns
(``grt.tcl``); hold at the fast corner follows in a
session of its own for the functional mode and another for the scan mode
(``repair.tcl``). The routes take the SRAMs' last clock wires round the
column, so their clocks arrive later than the estimates say: in run 049 the
SRAM data inputs' hold, repaired here to 0.1 ns, read -0.243 ns at the slow
corner and -0.106 ns at the fast corner once routed and extracted, and a
shift path into the host capture registers, repaired in no stage before
routing, read -0.07 ns. These hold repairs therefore ask 0.3 ns more at the
SRAMs' clock pins (a hold uncertainty of 0.35 ns there in their sessions,
``allow_sram_hold`` in ``setup.tcl``), and the scan mode's hold is repaired
here too; the sign-off's uncertainty is unchanged. Until run 028 one session loaded both
corners. The divided transmit clocks then took the slow latency up to their
dividers at the fast corner too, and hold repair put 2.3 ns of delay cells on
the functional reset synchronizer's output for removal misses at the
transmit port registers that the sign-off, one corner at a time, does not
see; recovery missed by 1.79 ns at sign-off. Setup repair in that session
also read the transmit outputs' setup with the fast corner's forwarded clock
and took 21 of the 27 delay cells off the host transmit pads;
``host_tx_data[5]``, left with none, then missed output hold by 0.19 ns. The design is then routed globally again, with slew repaired
on the new routes (``grt_route.tcl``): in run 028 the voted copies' outputs,
which run between the lane regions, came out of the second route with up to
1.6 ns of slew. Antennas are repaired with diodes down to 70% of
the limit: at 90% two nets still read 212 and 235 against 200 in sign-off.
After detailed routing, and after each ECO route, antennas are checked and
repaired in up to three rounds (``antennas.tcl``), each followed by a new
detailed route, since a rerouted net can break the rule again (run 029 ended
its ECO route with three nets over). A round does not legalize after the
repair, which puts its diodes on legal sites and routes them globally: a
diode moved off its spot leaves its route guide. In runs 028 and 029 a diode
added in the last round, one row outside a lane's fence, was not reached by
the router (an open in LVS), and that round had legalized after the repair.
Joining such diodes to their gates' fences was tried first in run 030 and
failed the placement check, since repair had put three diodes on sites
outside the fences. Fill cells (``sg13g2_fill_1`` to ``_8``, no decap cells, which
can break M1.b) are placed before detailed routing on Metal1 to Metal5.

The final stage runs ECO rounds on the routed database (``eco_repair.tcl``),
then writes the final database, its DEF and netlist, and times it one corner
per session. A round works in one mode at one corner. Its parasitics are
extracted in a session of their own (``eco_extract.tcl``), since extraction
drops the router's patches from the database in memory, and repair reads
them reduced to one model a net (with the full networks it placed about 100
hold buffers in 20 minutes). Only new and resized cells move in
legalization, every other cell being locked, and only the nets of new,
resized or moved cells, or whose pin count changed, lose their wires and are
routed again, globally and in detail, inside an incremental global route.

Extraction uses the platform's nominal rules and then scales capacitance by
1.12 at the slow corner and by 0.88 at the fast corner (``extract.tcl``), as
the sign-off takes its max and min RC corners from the same rules. At
nominal the flow read run 030's final database at -1.126 ns of setup slack
at the slow corner where the sign-off read -1.66 ns; scaled, the flow reads
-1.663 ns and a TNS of -373.08 ns, the sign-off's figures.

Until run 030 every round that routed destroyed every signal wire and routed
the design again from a new global route, and rounds with the step
``noroute`` left their nets unwired for the next round. The new routes undid
much of the repair: run 030's last round left setup at -1.13 ns (nominal)
where it had repaired it on the routes before. Rerouting only the changed
nets had failed in run 026's probe, when the router's pin patches at the
off-grid SRAM and pad pins read back as non-orthogonal wires (``DRT-1010``);
on run 030's final database, with the global route made incremental around
the repair, one setup and slew round routed its 282 changed nets with no
violation in 17 minutes of detailed routing and took setup from -1.126 to
-0.330 ns (nominal extraction).

Nets that repair changes lose their extracted parasitics, and with no
estimate set up beside the extraction they get none (``EST-0027``): repair
then judges them as bare pins. Run 031's last round read +0.051 ns of setup
slack in its session and -0.527 ns once routed and extracted. Electrical and
setup repair therefore run in two passes, with the extraction read again
between them; resized drivers keep their nets' names and get their wires
back, and only the nets of new buffers stay bare. Pin swaps are left out,
since they move pins to other nets of the extraction. Electrical repair
fares worse: a net that it looks at loses its parasitics first, then shows no
violation and counts as repaired unchanged. In run 035 it reported 114 of
115 slew violations repaired with two cells resized, and replay bank 3's
``A_DIN[28]`` stayed at 0.63 ns; sizing that net's driver up by one step
gave 0.413 ns on the same wires. The ``sizeup`` step does that: each pin
over its slew or capacitance limit on the round's extraction gets its
driver sized up within its equivalent cells, up to three steps, judged each
time on the extracted wires, which ``replace_cell`` keeps. It was tried in a
session on run 034's final database (it sized ``wire8918`` up to
``sg13g2_buf_8`` and left no pin over its limit), and in run 036, a round
appended to run 034's on the make command line, after which the sign-off's
electrical check found no pin over its limit (its DRC and LVS were not run).
It is the eighth default round since commit eea9f8d.

The first round's ``detours`` step works on the routes themselves
(``eco_detours.py``). The resizer buffers along Steiner trees that cross the
SRAMs, while the router, which may not cross an SRAM on Metal2 to Metal5,
takes such nets round the SRAM row: on run 031's routes the BIST address and
enable nets to receive bank 1 were driven from the bank's south side and ran
3.6 to 4.1 mm round the row to its pins on the north edge (2.42 ns of slew
at the slow corner, 0.595 ns allowed). The step reads each routed wire as a
graph, takes the shortest wire paths from the driver to the loads, and puts a
``sg13g2_buf_8`` every 900 um along them on nets whose path exceeds
``DETOUR_MIN_PATH_UM`` (2,500 um). With 1,200 um (run 032) it planned 300
repeaters on about 250 nets, and the round's detailed route still had 128 to
194 Metal4 shorts after 19 iterations and 40 minutes; it was stopped. The
step also moves a register off a leaf clock net whose wire to it is more than
twice the straight distance and over 200 um, to the nearest leaf of the same
root with fewer than eight loads that it sees with no SRAM between: the
clock tree stage picks leaves by straight distance, and
``replay_data_out[145]`` saw 202 ps of clock slew in run 031 (150 ps
allowed) on a leaf whose wire ran round banks 1 and 2.

Each round's database keeps a key, the hash of the route stage's inputs,
the ECO scripts, the thread count, the detour setting and the rounds up to
it, and a round whose key is unchanged is not run again: rounds appended to
``ECO_ROUNDS`` start from the last one's database.

The first round's ``sramnets`` step uses the same planner on the nets into
and out of the SRAMs, whose pins allow 0.595 ns of slew and 64 fF: a net into
an SRAM gets repeaters from 1,200 um of routed path (run 033: replay bank 3's
``A_DIN[39]`` read 0.64 ns at the end of 1.46 mm), and an SRAM output with
200 um of wire or more gets a repeater 20 um from its pin (run 033: replay
bank 0's ``A_DOUT[50]`` drove 67.95 fF through 267 um). Its ``skew`` step
delays the clock of registers that end a failing setup path while every path
out of them has 1 ns to spare, by three buffers between their leaf clock net
and their clock pins: the scrub capture registers were clocked 0.6 ns ahead
of the decoder's output registers that launch into them, and setup repair,
which by then only resized, stopped at -0.33 ns in run 033. A register may
take up to three chains in one round, each timed on the extraction read
again, as long as its outputs keep the 1 ns (commit a26bf55, for run 065's
host credit registers, which missed setup by 0.92 ns at the place stage).

The ``rails`` step (``rail_currents.tcl``) works on the current in the
Metal1 rails. A row's cells draw their current through the rails at its
edges, and a rail reaches the grid only at the via stacks under the
TopMetal1 straps of its net, 75.6 um apart, so the rail next to a stack
carries the share of its section's current that flows to that stack (a
cell at x between stacks at a and b sends (b - x) / (b - a) of it to a; a
piece that ends at an SRAM's edge beyond its last stack sends all of it to
that stack). On run 034 our electromigration check found 1.265 times its
limit on the VSS rail north of receive bank 1, at (953.9, 1262.5) um, where
two ``core_clk`` ``sg13g2_buf_16`` buffers of the tree's eighth level
(``clkbuf_8_149__f`` and ``clkbuf_8_151__f``, 92 and 103 uW at the power
workload) stand in one section and drive leaf buffers south of the bank,
round it. The step takes each clock cell's power at the round's corner over
its supply as its current (the fast corner, whose higher supply overstates
the typical one); with the timer's default activity on the data cells, 212
section ends read over the budget, far from the check's figures, so data
cells are left out. The budget is 80% of the check's own limit (1 mA per um
of the technology LEF x 0.44 um x 70% x 0.5 derating to 125 C / 1.25, so
98.6 uA). For each section end over it, the cell that gives that end the
most current, if it draws 20 uW or more, moves to the nearest free site
within 60 um where every section it then feeds stays within the budget. On
run 036's final database the estimate found five ends over (119.5 uA at
most, at the stack at x = 885.6 um on y = 1262.5 um); in a session the step
moved ``clkbuf_8_149__f`` (78.4 uA) to (912.96, 1292.76) um,
``clkbuf_8_145__f`` (67.2 uA) to (823.20, 1273.86) um and one BIST clock
driver of receive bank 1 (46.8 uA) by 13 um, and then found none over.

Release 1.0.1 ran eleven default rounds. Release 1.1 ran three
(``ECO_ROUNDS`` in ``flow.mk``), since the stages before routing now reach
the routed database within about 0.15 ns of setup closure. The flow now runs
five, in this order: a second round at the slow corner follows the first,
added for the host credit path (run 063), and a last one at the slow corner
follows the fast rounds (run 068). The route-timing
stage (``make route-timing``) times that database in every mode at the slow
and fast corners on the same extraction as the rounds, before any of them.
Each round fixes a class of violation that only the routed wires show:

=========================== ======================================= =============================================
round                       steps                                   why after routing
=========================== ======================================= =============================================
functional mode, slow       sramnets, clockslew, sizeup, design,    the routes' detours round the SRAMs and the
                            skew, setup, hold                       routed clock latencies are not in any estimate;
                                                                    the SRAM data inputs' hold (about 1 ns at the
                                                                    slow corner) follows the routed SRAM clocks
functional mode, slow       skew, setup, hold                       added when the host credit path into
(second)                                                            ``u_host.granted`` crossed the core on about
                                                                    950 um of routed wire (one skew step left it
                                                                    at -0.18 ns in run 061); with the host credit
                                                                    registers placed by the floorplan it entered
                                                                    the rounds met in runs 068 and 069, and the
                                                                    round added 3 hold buffers
functional mode, fast       detours, rails, design, sizeup,         the clock nets' routed loads set the rail
                            synchold, hold                          currents; the SRAM inputs allow 0.38 ns of
                                                                    slew at the fast corner; fast hold follows
                                                                    the first round's repairs and the routed
                                                                    leaf clock wires
scan mode, fast             synchold, hold                          the shift paths' hold follows the same routes
functional mode, slow       sizeup, setup, hold                     the host receive data pins are the chains'
(last)                                                              scan inputs, and the scan mode's hold buffers
                                                                    between those pads and their capture registers
                                                                    cost functional setup at the slow corner,
                                                                    which the fast rounds do not load (-0.067 ns
                                                                    after run 067's fourth round); the fast
                                                                    rounds' buffers and wires can take a slow
                                                                    slew over its limit (replay bank 1's
                                                                    ``A_DIN[59]`` at 0.61 ns against 0.5952 ns
                                                                    after run 073's fourth round)
=========================== ======================================= =============================================

The first round sizes drivers up before electrical repair, so that it works
on the extraction as routed, and repairs setup to 0.2 ns and hold to
0.07 ns, above the specification's margins of 0.15 and 0.05 ns, since the
nets that a later round routes again move a little. Rebuffer chains are not
taken out on the routed database: the nets that removing a buffer joins
stopped the incremental global route (``GRT-0703``) in run 048's first
round. Run 029 had no scan round and missed scan hold by 0.66 ns at the slow
corner, from ``host_rx_data[4]`` to its capture register.

Electrical repair in a round works with the antenna diodes taken off their
nets. The resizer counts a diode's pin as a load and the sign-off does not:
on run 049's routed database nine drivers read over the fanout limit of 8
with their diodes (``place12332``: eight loads and four diodes, read as 12),
while the sign-off's worst fanout was 7. Repair then built ``sg13g2_buf_2``
trees under those nets, one of them in the functional reset's distribution,
and recovery into the host's read registers fell from +1.64 ns before the
rounds to +0.24 ns after them (+0.13 ns with the ``sramnets`` round). With
the diodes off during repair (and the extraction read again so that the nets
keep their wires) the rounds found no fanout violation, and the same routes
ended at +0.396 ns. The diodes go back on their nets afterwards, and the
antenna repair after routing judges them again.

The ``clockslew`` step puts a repeater (``sg13g2_buf_8``) on a leaf clock
net at the middle of its register clock pins whose slew is over 0.18 ns at
the slow corner, driving those pins. The sign-off judges clock slew at the
typical corner, to 150 ps, a corner that the flow does not load; run 049's
sign-off found 152.9 ps at three host capture FIFO registers, whose leaf
buffer stood about 400 um east of them, and the flow's slow extraction read
0.2046 ns at the pin where the sign-off read 153.6 ps at the typical corner
(a ratio of 1.33), so 0.18 ns stands for about 135 ps. On the routes of run
049's rounds it found eight pins on two leaf nets.

Each ``hold`` step ends with ``mend_hold``: a data pin that hold repair
leaves under the round's margin gets a delay cell (``sg13g2_dlygate4sd1_1``,
about 0.09 ns at the fast corner) at the pin, in up to three passes. Repair
can stop without a buffer there (``RSZ-0064``): in the scan round of run 056,
the second placement, it placed none for the shift path into
``u_core.rxbuf_data[6]``'s scan input, left at -0.060 ns, and the sign-off
read -0.013 ns there. In a session on that round's database two delay cells
took it to +0.071 ns. None of the release run's rounds left such a pin.

The ``synchold`` step gives a synchronizer's first stage a later clock
where hold into its second stage is under the round's margin: the second
stage's clock net, or a chain of two ``sg13g2_buf_2`` at its clock pin
(``skew.tcl``). The net between the stages is dont_touch,
so hold repair cannot buffer it, and its hold margin rests on the clock tree
alone: in run 049's rounds the two stages of the host beat FIFO's
read-pointer synchronizer sat under leaf buffers 0.18 ns apart at the fast
corner, and hold into the second stage ended at +0.038 ns. The first stage
samples another clock's data, so no timed path into its data input loses by
the later clock; the shift path into its scan input is repaired for hold
after the step like any other. In run 067 the same synchronizer's stages,
13 um apart, stood under leaves of the host receive clock 0.47 ns apart at
the fast corner, and one chain in each fast round left hold into the second
stage at -0.094 ns. With up to three chains a round (run 068) five chains
met hold, but took that first stage's clock 0.519 ns from the mean of the
host receive port registers at the slow corner, over the specification's
0.5 ns of port skew. The step therefore first moves a first stage whose
clock pin is on another net than its second stage's onto the second
stage's clock net, so that both take the same edge, and then puts chains,
up to three in one round, each timed on the extraction read again, only
where hold is still under the margin. In run 069 the move met hold with no
chain, but the leaf then drove 10 clock pins, over the fanout limit of 8,
which the sign-off's electrical check failed, so the step now moves no first
stage onto a net that already has eight loads, and such a stage gets chains
instead. Both misses came from the host receive clock tree's branch round
receive bank 1, which the clock tree stage no longer builds (Clock tree,
above): on run 071's routed database hold into the second stages was
+0.16 ns at the fast corner before any round, and the step moved nothing and
put no chain.

In the scan mode ``core_clk`` reaches the host receive capture registers
through the host receive clock mux, about 1 ns later than ``host_rx_clk``
does in the functional mode (1.913 against 0.920 ns at the fast corner in
run 067), and the host receive data pins are the chains' scan inputs. The
scan round's hold repair therefore puts delay cells between those pads and
their registers, up to nine ``sg13g2_dlygate4sd3_1`` on ``host_rx_data[3]``,
and the functional input budget (7.5 ns of the 15 ns period) then missed
setup at the slow corner by 0.067 ns in run 067, with 0.538 ns of scan hold
to spare. The last round's setup repair sizes such cells up. The same path
of ``core_clk`` through the host receive tree puts the registers under
that tree's late branch far from the mean of the scan mode's port
registers: in run 069 the beat FIFO's ``memory[12][2]``, a chain's first
register, got its clock 1.561 ns after that mean at the slow corner, over
the specification's 1.5 ns, and the sign-off's clocks check failed. With the
receive latches moved ahead of the tree, that check passed in run 071.

GDS
---

``gds.py`` streams the final DEF with the platform's layer map (pin shapes on
each metal's pin datatype), replaces every abstract with the kit's layout and
keeps only the design's own cell tree. The kit's ``sealring.py`` then adds the
seal ring over the whole die, and ``fill.py`` our own density fill in the top
cell. The kit's ``filler.py`` left Activ at 26% and GatPoly at 4.7% with its
Activ step switched off, and that step did not end in 27 minutes on this die.

``fill.py`` keeps every blockage of the final DEF empty (the notch above all)
and stays 5 um inside the seal ring. Activ fill squares of 4.6 x 4.8 um, each
with a GatPoly bar, keep 1.1 um from every cell with front-end layers and
11.2 um from the pad openings. Metal1 to Metal5 are filled to 45% in each
100 um bin on a 5 um pitch, with nothing under the bond pads or on the layers
that an SRAM draws itself. TopMetal1 and TopMetal2 get 5 x 10 um plates.
``fill.py`` works out the density deck's own 800 um windows from its 100 um
bins. In a window that this leaves under 28%, bins under 45% get a denser
metal fill (pieces at least 1 um wide, at most 5 um long, 0.42 um apart), and
a denser Activ cell replaces the large one. On run 021's layout this cleared
every Metal2, Metal4 and Metal5 window and three of the four Metal3 windows;
the window from (1200, 1200) to (2000, 2000) um stayed at 23.7% Metal3 and
20.9% Activ, since those rows ran up to the notch. On run 025, with the band,
the kit's density deck found every window at 25% or more. The whole fill
takes about five minutes at six threads.

A density window that holds part of the notch needs more Activ in its rest
than the rows give (about 35%). On a streamed test layout the window from
(1200, 1200) to (2000, 2000) um reached 20.4% of the 25% that the deck asks.
The floorplan therefore leaves a band of 90.7 um without rows along both inner
edges of the notch, where the fill can go. The first routed pass was made
before that band.

Status of the flow
------------------

The flow of release 1.1 is the one described above, and run 058, from a
clean clone of the release commit at 8 threads, is its release run. Runs 045
to 054 judged its parts, and run 055 built commit d2db6a7, whose figures were
recorded; run 058 rebuilt run 055's databases byte for byte, and run 059
is the second placement of the release commit:

=============================================== ============== ============== ============== ==============
figure                                          run 045        run 049        run 055        run 059
=============================================== ============== ============== ============== ==============
flow                                            1.0.1          1.1 before     1.1 (d2db6a7), 1.1, second
                                                               d2db6a7        8 threads      placement
place stage, setup (all corners)                -0.123 ns      +0.400 ns      +0.400 ns      +0.233 ns
global route overflow, first / second           10 + 78        0 / 0          0 / 0          0 / 0
routed, before ECO, setup (slow)                -1.015 ns      +0.392 ns      +0.298 ns      +0.142 ns
routed, before ECO, hold (worst)                -0.281 ns      -0.243 ns      +0.007 ns      -0.047 ns
ECO rounds                                      eleven         three          three          three
after the ECO rounds, sign-off setup / hold     see run 041    +0.244 /       +0.299 /       +0.450 /
                                                               +0.030 ns      +0.076 ns      +0.027 ns
=============================================== ============== ============== ============== ==============

The routed figures before ECO are the flow's extraction, scaled as the
sign-off scales it, in every mode at the slow and fast corners (the
route-timing stage); the figures after the rounds are the sign-off's. Run
049's sign-off failed its electrical check (an SRAM BIST net routed round
the column) and its clock check (152.9 ps at three host FIFO registers); the
``sramnets`` and ``clockslew`` steps came from them. Run 055's rounds left no
pin for ``mend_hold``, which came after it, and run 058 rebuilt run 055's
databases byte for byte (its record). Release 1.0.1's chip (runs 040, 041
and 044) closed with setup +0.046 ns and hold +0.051 ns at sign-off through
eleven ECO rounds, from -1.015 ns before them.

Earlier passes
~~~~~~~~~~~~~~

The sixth pass (run 034) took run 030's routed database (RTL of commit
0a55062; clock tree, global route and route of commits ec6984e and 2a00c22,
eight threads) through the seven ECO rounds of commit 2b96928 to GDS, and
had the whole sign-off. Its first four rounds are run 033's (commit
b4104d7), copied; the record of runs 032 to 034 says why that is the same
result. Runs 028 to 031 are described in their records.

=========================================== ======================= =======================
figure                                      run 030                 run 034
=========================================== ======================= =======================
global route overflow                       10 without capacity, 78 the same route
                                            on tracks
detailed route                              0 violations; 0 after   0 violations; 0 after
                                            the ECO route           each of 7 ECO routes
flow timing, slow (run 030 nominal RC, run  setup -1.126 ns, hold   setup +0.046 ns, hold
034 scaled as the sign-off)                 -0.130 ns               +0.059 ns
sign-off, setup, func slow                  -1.66 ns                +0.046 ns
sign-off, hold, worst                       -0.24 ns (fast)         +0.051 ns
sign-off, clock slew                        185 ps at one pin       met
sign-off, SRAM pin slew and capacitance     0.66 ns, 88.8 fF        0.6275 ns at one pin;
                                                                    capacitance met
sign-off LVS, antennas, parasitics          pass                    pass
sign-off DRC                                clean                   clean (63 minutes)
electromigration (own check)                1.318, 14 segments      1.265, 4 segments
final cells                                 57,787, 936,031 um2     57,826, 938,054 um2
=========================================== ======================= =======================

Floorplan check
---------------

``make floorplan-check`` runs ``check_floorplan.tcl`` with ``SCAN_REQUIRED=1``
on CI's database, the chains stitched and legalized on the global placement
(``build/orizaba/gpl_scan``), and fails on any of these:

================= ===============================================================
item              rule
================= ===============================================================
outline           the notch, found from the rows, is a third of the box each way
utilization       synthesized cells and SRAMs over the L within 52 +- 2%; repair
                  buffers and spare cells are reported apart
notch             no instance, no wire or via, a placement blockage and an
                  obstruction on Metal1 to TopMetal2 over it
pad sides         47 signal pads on their planned sides and facing the core,
                  supply pads by side as above
SRAM orientation  each bank's orientation and edge as above (bank 0 of each kind
                  within one track pitch of its core edge), placement fixed
routing layers    top signal layer Metal5, no signal shape above it
voted lanes       the three copies of every lane register at least 20 um apart
spare cells       spare cells (ties aside) 1 +- 0.25% of the logic cells, each
                  cluster complete, every input but the flop's clock and scan
                  pins on a tie cell, every combinational output open,
                  ``dont_touch`` on every cell but the flop, none in a fence
scan chains       16 chains, followed from each flop's ``Q`` through buffers,
                  delay cells and lockup latches, no forks, and every scan flop
                  reached from a chain's head, spare flops counted.
                  Without scan flops it is reported as not yet judged, and
                  ``SCAN_REQUIRED=1`` makes that a failure
================= ===============================================================

Each new rule was seen to fail once on a bad database: the main flow's
stitched global placement, which has no spare cells (``0 spare cells in 0
clusters``); a copy in which one spare flop was taken out of its chain, its
scan input back on its own output (``6628 reached from the heads``, which
the check before the reach rule passed); and a copy in which a spare NAND2
drives an inverter of its cluster (``spare_control3_nand/Y loaded``,
``spare_control3_inv0/A not tied``).
