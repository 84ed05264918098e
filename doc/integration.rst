Integration notes
=================

Orizaba-D2D is a 2420 x 2420 um die with a pad ring of 63 pads, which joins a
payload processor die (the host) to the link of a multi-chip module. These
notes are for the teams that place it in a module and bond it. The pins,
packets and registers are specified in :doc:`interface`, and the die, pad
ring and supply grid are described in :doc:`physical`.

Bonding and supplies
--------------------

Every pad has a 70 x 70 um bond pad on its outer side, and each port's pin is
its bond pad, drawn on TopMetal2. The 47 signal pads stand on the sides given
in the interface's Pins section. :doc:`pinout` lists every pad with its
place.

The pads are spread over the sides as follows:

====== ======== ======== ========= ========= ===============
side   core VDD core VSS ``IOVDD`` ``IOVSS`` signal pads
====== ======== ======== ========= ========= ===============
south  1        1        0         0         17
east   1        1        1         1         10
west   2        2        1         1         10
north  1        1        1         1         10
total  5        5        3         3         47
====== ======== ======== ========= ========= ===============

The core runs at 1.2 V (1.08 to 1.32 V over the corners). The pads are timed
with the I/O rails at 3.0, 3.3 and 3.6 V at the slow, typical and fast
corners, the kit's pad views that sign-off reads. On the north and east sides
the ``IOVDD`` and ``IOVSS`` pair faces the notch.

Each core supply pad has its own strap to the core ring, and no other pad
feeds the core. The specification limits the static drop to 2% per core rail
at 1.25 times the peak workload, fed only by the ten core pads, and the grid
was sized on that. Over the peak workload window the sign-off's drop analysis
of run 058, release 1.1's release run, read 0.603% on VSS and 0.524% on VDD
against 1.6% at the workload (release 1.0.1: 0.61% and 0.59%). Our
electromigration check read 0.772 of its limit on that analysis's currents at
1.25 times the workload (0.871 in 1.0.1). By element class the worst figures
were 0.772 on the cells' Metal1 rails, 0.119 in the via stacks, 0.210 at the
SRAMs' supply pins and grid, 0.160 on the core straps, 0.208 on the core ring
and its joints, 0.320 on the pad straps and their vias, and 0.033 in the pad
cells and bond pads (the check's table of classes, on run 055's database,
which run 058 rebuilt byte for byte). Both figures count on
all ten core pads being bonded, so every one of them must be bonded. The drop
analysis leaves the pads' own current out, so no figure of ours covers the
I/O rails.

Clocks and pin timing
---------------------

``core_clk`` is 133.3 MHz (7.5 ns) from its pad. ``link_rx_clk`` and
``host_rx_clk`` come with their data from the peer and the host, at no more
than 66.7 MHz (15 ns), and are asynchronous to the core and to each other.
Either receive clock may stop at any beat and resume later; no period is
shorter than 15 ns.
``link_tx_clk`` and ``host_tx_clk`` are forwarded at ``core_clk`` / 2, and
each leaves the die through a path that matches its data's.

Data changes after a rising edge of its clock and is sampled on the next
rising edge. All figures below are at the chip's pins and count from the
clock's edge at its own pin. Skew between a clock and its data on the module
comes out of them.

============================================ ===================== =========================================
pins                                         reference             at the pins
============================================ ===================== =========================================
``link_rx_data``, ``link_rx_frame``          ``link_rx_clk`` rise  must be valid from 6.0 ns after the edge
                                                                   until the next edge (setup 9.0 ns, hold
                                                                   0.0 ns)
``host_rx_data``, ``host_rx_frame``          ``host_rx_clk`` rise  must be valid from 7.5 ns after the edge
                                                                   until the next edge (setup 7.5 ns, hold
                                                                   0.0 ns)
``link_tx_data``, ``link_tx_frame``          ``link_tx_clk`` rise  change no earlier than 0.0 ns after the
                                                                   edge and are valid from 9.0 ns after it,
                                                                   6.0 ns before the next edge
``host_tx_data``, ``host_tx_frame``          ``host_tx_clk`` rise  change no earlier than 0.0 ns after the
                                                                   edge and are valid from 7.5 ns after it,
                                                                   7.5 ns before the next edge
============================================ ===================== =========================================

These are the input and output delays of our functional constraints (6.0 ns
for the link, 7.5 ns for the host, 0.0 ns minimum) on a 15 ns clock. The
timer adds the specification's uncertainty of 0.225 ns for setup and 0.05 ns
for hold on top of them. Every output is timed into 10 pF and driven by a
16 mA pad, and every input is timed for a 3.5 ns transition (10 to 90%).
``alarm`` and ``bist_done`` are asynchronous status outputs, which reach
their pins within 7.5 ns of their registers' clock edge, and ``rst_n`` is an
asynchronous input.

In run 058, release 1.1's release run, the sign-off's slack check passed all
60 of its items, which include these port budgets and the output hold at every
corner. Its worst setup slack anywhere in the chip was +0.299 ns at the slow
corner and its worst hold slack +0.076 ns (release 1.0.1: +0.046 and
+0.051 ns). The slack at each port was not recorded, so we give no window
wider than the budgets above.

Reset and bring-up
------------------

#. Hold ``rst_n`` low with ``core_clk`` running and ``test_mode``,
   ``scan_en`` and ``bist_mode`` low.
#. Start both receive clocks. Each receive path leaves reset through a
   synchronizer on its own clock, and the adapter sends no handshake while
   its link receive path is in reset.
#. Release ``rst_n``. The adapter sends a handshake with ``restart_req`` in
   every slot on the link and, once its host receive path is out of reset, a
   credit restart packet to the host.
#. The host sends nothing before that packet. It then sends data packets
   against the credits it holds, and configuration packets at any time.
#. The link comes up when the peer answers the restart, after at least four
   restart requests (512 core cycles). ``STATUS[0]`` shows it.

``rst_n`` is asserted asynchronously and resets every domain. Flits and
packets in flight or held in the adapter are dropped, and the registers,
counters and error log return to their reset values. The transmit ports send
nothing while in reset. A peer that keeps to the specification's Restart
rules then discards the flits it had built and not had acknowledged, and
counts them in its ``LOST``.

A peer that is reset alone asks for a restart, and the adapter restarts its
state for it. Flits that were built and not acknowledged are discarded and
counted in ``LOST``, and flits already accepted for the host are still
delivered.

The two receive paths can also be reset alone, by a configuration write of
``SOFT_RESET``. The bit clears itself, and the core holds the path in reset
for 16 core cycles before releasing it through the path's synchronizer. The
counters, the error log and the protocol state are kept.

======================= =============================================== ===========================================
``SOFT_RESET`` bit      traffic                                         end of the reset
======================= =============================================== ===========================================
[0] link receive path   a partly received flit is lost; ``STATUS[2]``   the adapter sends a handshake with ``nak``
                        is set while the path is in reset               set if it is up, and the peer replays what
                                                                        was lost; a down adapter resumes its
                                                                        restart handshakes
[1] host receive path   a partly received packet is lost and every      the adapter sends a credit restart packet;
                        credit the host holds is cancelled; payloads    the host sets its count of sent packets to
                        already complete are kept and sent              zero and takes the new credit total
======================= =============================================== ===========================================

The host sends nothing between its write of ``SOFT_RESET[1]`` and the credit
restart packet. The effect of each reset on every domain is listed in the
interface's Resets section.

Configuration
-------------

Configuration travels in-band on the host port, in the packets and registers
of the interface's Host packets and Registers sections. Configuration
packets need no credit. After the credit restart packet the host:

#. reads ``ID`` (0x4F5A_0001) to check the adapter;
#. writes ``CONTROL`` where the reset values of the scrub enable,
   ``HANDSHAKE_PERIOD`` and ``REPLAY_TIMEOUT`` do not suit the module;
#. clears the counters by writing them, and ``ALARM`` by writing ones;
#. polls ``STATUS[0]`` until the link is up.

Read data follows its read as the interface's Host packets section gives.
The host must keep one read outstanding at a time, since a read that
arrives while the data of an earlier one is still waiting is dropped and
counted in ``HOST_DROPPED``, as is a packet of another type or length.

Error handling
--------------

The ``alarm`` pin is the OR of the ``ALARM`` bits in the functional mode.
Software reads ``ALARM``, ``LOG_HEAD`` and the counters, pops the log with
``LOG_POP`` and clears ``ALARM`` by writing ones. A lost-flit notice on the
host port means a flit was lost at the peer's replay buffer and its payload
is gone. ``INJECT`` stores an upset in the next built flit, so the scrubber
and the replay path can be checked in the field.

Test modes
----------

Scan shifts at up to 20 MHz (``core_clk`` at 50 ns). ``test_mode`` is held
high for the whole test and ``scan_en`` is high to shift. Every flop is then
clocked by ``core_clk`` through the test clock muxes, the receive clocks are
not used, and both forwarded clock outputs are held low. ``rst_n`` reaches
every flop directly, past the synchronizers and soft resets.

============== =========================== ============================
chains         scan in                     scan out
============== =========================== ============================
0 to 7         ``link_rx_data[0]`` to [7]  ``link_tx_data[0]`` to [7]
8 to 15        ``host_rx_data[0]`` to [7]  ``host_tx_data[0]`` to [7]
============== =========================== ============================

Scan inputs must be valid from 10.0 ns after the rising edge of ``core_clk``
until the next rising edge. Scan outputs change no earlier than 0.0 ns after
the edge and are valid from 10.0 ns before the next one. In run 058 the scan
stage stitched chains of 407 to 421 flops, 53 of them spare flops, with 21
lockup latches, and the shift simulation of its final netlist found the same
lengths. A spare flop shifts like any other; its data input is tied low. The stage lists every chain with its length
and its first and last flop in ``build/orizaba/scan/scan_chains.rpt``.

The memory BIST runs March C- on all six SRAMs through their BIST ports at
the core clock:

#. With ``rst_n`` low and ``core_clk`` running, raise ``bist_mode`` and hold
   ``test_mode`` and ``scan_en`` low. Release ``rst_n`` and keep
   ``bist_mode`` high. The receive clocks need not run.
#. ``bist_done`` rises when all six SRAMs are tested, at the 2,570th rising
   edge of ``core_clk`` after ``rst_n`` is released. ``alarm`` rises at the
   first mismatch. Both hold until ``rst_n``.
#. To return to the functional mode, assert ``rst_n``, lower ``bist_mode``
   and release ``rst_n``.

The functional units stay in reset while ``bist_mode`` is high, so the
transmit frames stay low and the functional ports are idle.

The two status pins mean different things in each mode:

========= ================================================= ==================================
mode      ``alarm``                                         ``bist_done``
========= ================================================= ==================================
func      OR of the ``ALARM`` bits, cleared by software     low
bist      a March C- mismatch in any SRAM                   the test has ended
scan      no result (it follows the ``ALARM`` flops as       no result (it follows its flop)
          they shift)
========= ================================================= ==================================

Hand-off views
--------------

``make views`` builds the hand-off views into the build folder from the final
database. None of them is committed.

=============== =============================================== ======================================================
view            corners or modes                                made from
=============== =============================================== ======================================================
GDS             one                                             the final layout with the kit's seal ring and our
                                                                density fill
LEF abstract    one                                             the die outline, with each bond pad as a pin on
                                                                TopMetal2
Liberty model   ``slow_1p08V_125C``, ``typ_1p20V_25C``,         the routed database with its extracted parasitics,
                ``fast_1p32V_m40C``                             timed in the functional mode
netlist         one                                             the final netlist, with the scan chains and the
                                                                memory BIST
SPEF            maximum, nominal and minimum RC                 extraction of the routed database at each RC corner
SDC             ``func``, ``scan``, ``bist``                    our constraints of each mode
=============== =============================================== ======================================================

The slow corner is timed with maximum RC and the fast corner with minimum RC,
as in sign-off.

The Liberty models are timed in the functional mode. They give setup and hold
of every receive pin against its own receive clock, and clock-to-output of
every transmit pin, the forwarded clocks included, from ``core_clk``. OpenSTA
writes no arc for an output timed on the divided transmit clock, so the
transmit arcs are measured from ``core_clk`` by our own script at the model's
loads. A module timing these pins against a forwarded clock creates a
generated clock of ``core_clk`` / 2 on each forwarded clock pin, with
``set_multicycle_path -setup -start 2`` and ``-hold -start 1`` from
``core_clk``. Each arc holds the late value of its corner only, without
derates or uncertainty, and the scan and BIST modes have no model.

The GDS of run 058 passed the sign-off's DRC, with no waiver, and its LVS,
and each view of run 058 was read back once by ``make views`` (the netlist
with its SPEF gave the sign-off's functional slack at every corner).

Known limits
------------

The chip is not signed off. These limits concern integration:

* Decoder latency. The decoder takes 40 core cycles (300 ns) from a flit's
  last word to its last corrected word at the built width of 16. The
  specification's limit is 30 cycles at the planned width of 32, where the
  decoder takes 24 (decoder unit bench, and own check ``decoder_latency`` of
  run 058). The same width sets the scrub pass at full load to 5,457 core
  cycles (sign-off bench, run 058), within the specification's 6,000 at width
  16.
* Top layer. The sign-off's top-layer rule counts ports as well as wires,
  and the ports of this padded chip are its bond pads, which the kit draws on
  TopMetal2. The rule therefore finds 47 nets above Metal5, and cannot serve
  a chip whose ports are bond pads, so it stays on the sign-off's pending
  list (``signoff/pending``) as a ``tool:`` row. Our own check
  ``routing_layers`` stands in for it and found no signal wire or via above
  Metal5 in run 058 (0 of 813,746 segments).
* Output load. The kit's Liberty of the 16 mA output pad limits its pin to
  2.1 pF, while its tables reach 15 pF. The outputs are timed into 10 pF, and
  sign-off holds that load to the tables' range.
* Scan capture. Our scan constraints hold ``scan_en`` high, so the sign-off
  times only the shift. Capture (``scan_en`` low) is timed by our own check
  ``scan_capture`` alone, which passed on run 058's database (worst setup
  +0.912 ns, hold +0.076 ns). The capture simulation of the final netlist
  compares each captured bit with the flop's own data input, so it checks
  capture and unload, not the logic.
* SRAM models. The kit gives the SRAM's Liberty at the slow and typical
  corners and at 1.32 V and -55 C, but none at -40 C. The flow times the
  fast corner on the -55 C view, and no timing of the fast corner can use a
  -40 C view. Placement, routing and extraction see the SRAM's LEF abstract,
  the GDS takes the kit's layout in its place, and every simulation uses the
  kit's behavioral Verilog model, which has no timing.

The following figures rest on those SRAM models and are therefore
estimates:

* SRAM timing at the fast corner, in the sign-off's slack and in the
  Liberty model of that corner;
* SRAM power, which comes from the typical Liberty's energy for each pin
  toggle (the kit gives the SRAM no leakage) and is part of the 110.95 mW at
  the peak workload (sign-off at the typical corner, run 058);
* the drop at the SRAMs and the current in their supply pins and in the
  Metal5 straps over them, since the drop analysis and our electromigration
  check see each macro only as its abstract's supply pins at that power, and
  the macro's own grid is not analysed;
* the BIST duration and the memory behaviour in the netlist simulations,
  which run on the behavioral model.
