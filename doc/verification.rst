Verification
============

We verify Orizaba-D2D at three levels. A Python reference model defines the
flit and the code and makes vectors. Unit benches test the decoder and the
voted lanes. The top-level bench drives only the pins, acting as the host and
as the link peer, and is the bench that sign-off runs on the RTL and on the
netlists. The Murphi models check the protocol and the replay-bank pipeline
apart from the RTL.

Reference model
---------------

The reference model in ``model/orizaba_model.py`` is written in Python with
the standard library only. A flit is a Python integer whose bit ``b`` is
``flit[b]``. The model builds GF(2^10) on ``x^10 + x^3 + 1`` and forms the
generator from the minimal polynomials of ``alpha``, ``alpha^3``, ``alpha^5``
and ``alpha^7``. It stops at import if the product differs from the constant
in the specification's section "Code". It packs and unpacks headers, computes
the CRC-24, encodes systematically, and decodes with the odd syndromes,
Berlekamp-Massey, a Chien search over the 512 positions of the shortened code
and the CRC recheck. Its verdict is the specification's, and it reports the
header check apart from the code check.

``python3 model/orizaba_model.py selftest`` prints ``SELFTEST PASS`` or
``SELFTEST FAIL`` with the first failing case. It checks that:

* ``alpha^1`` to ``alpha^8`` are roots of the generator, which has degree 40
  and 23 terms;
* the CRC engine gives the CRC-24 check value 0x21CF02 for "123456789" fed
  most significant bit first, and the byte tables for the CRC and the
  syndromes agree with the bit-serial definitions;
* ``flit[471]`` alone encodes to the generator's low 40 bits with
  ``flit[511]`` as ``g0``, and ``crc[23]`` is stored in ``flit[448]``;
* 3,000 random flits decode clean, and with one to four random bit errors are
  corrected at exactly the flipped positions;
* 3,000 flits with 5 to 16 random errors are never reported good, and the
  locator is accepted exactly when the corrected word is a codeword;
* a constructed miscorrection is caught by the CRC;
* locators whose roots lie partly beyond the 512 positions, and locators of
  degree 5 to 7, are rejected although the CRC matches;
* a valid codeword with a wrong CRC field, the all-zero flit, a reserved
  header bit and an invalid type are all rejected.

We saw the selftest fail on copies of the model with each of four faults: a
Chien search that skips position 511, no CRC check on zero syndromes, the CRC
field stored least significant bit first, and a locator accepted with fewer
roots than its degree.

Decoder vectors
---------------

``model/make_vectors.py`` writes ``tests/cases/decoder_vectors.hex`` from a
fixed seed. The file holds one 1040-bit record a line for ``$readmemh``:

================ ==========================================================
bits             contents
================ ==========================================================
``[1039:1032]``  number of bits flipped from the sent flit
``[1031:1028]``  case class
``[1026]``       at least one bit corrected (good flits only)
``[1025]``       verdict good
``[1024]``       record present, so a record of zeros ends the list
``[1023:512]``   expected corrected flit (good flits only)
``[511:0]``      received flit
================ ==========================================================

==================== ===== ===================================================
class                cases contents
==================== ===== ===================================================
0 clean              19    random flits, handshake and lost flits, a data flit
                           with every header field at its maximum
1 errors             171   one to four errors at field edges, anywhere, in the
                           CRC field, in the check bits, in the header and in
                           bursts
2 beyond             62    five to eight random errors, six of them taken by
                           the locator for four errors and rejected only by
                           the CRC
3 miscorrection      8     ``w - 4`` bits of a codeword ``x^k g(x)`` of weight
                           ``w`` flipped on a valid flit, so the decoder
                           corrects to another codeword
4 bad CRC            6     valid codewords encoded with a wrong CRC field
5 bad CRC, errors    6     the same with one to four errors
6, 7 patterns        3     all zeros, all ones, alternating bits
8 outside            20    error locators with roots beyond the 512 positions,
                           where flipping the roots inside leaves a matching
                           CRC
9 degree             10    locators of degree 5 to 7 whose terms up to ``x^4``
                           alone would pass, with a matching CRC
==================== ===== ===================================================

Every case has a valid header after correction, so the verdict is the same
whether the header check is made in the decoder or after it. The specification
leaves the data of an uncorrectable flit open, so the bench compares the data
and the corrected flag of good flits only. ``tests/cases/flit_vectors.hex``
holds eight encoded data flits, a restart handshake and a lost flit, one flit
a line, each after a comment that gives its fields.

Decoder unit bench
------------------

``tests/decoder/bch_decoder_tb.sv`` drives ``bch_decoder`` with every case
and checks each output word, ``out_first``, ``out_last``, ``out_tag``, the
verdict and, for good flits, ``out_corrected``, which must also agree with
whether any word changed. The output of a flit must be a burst of
``512 / WIDTH`` consecutive words. The bench runs three phases:

* back-to-back flits from the first cycle after reset, where each output burst
  must start ``512 / WIDTH`` cycles after the previous one, so the decoder
  sustains one flit per 16 cycles at width 32;
* the same cases with idle cycles inside flits (30% before each word), random
  data on idle cycles and gaps between flits;
* a reset in the middle of a flit with two flits in flight, after which no
  output of theirs may appear, then 24 flits starting in the first cycle after
  the reset.

The latency is counted from the cycle of ``in_last`` to the cycle of
``out_last``. It must be the same for every flit. The bench prints
``FIGURE decoder_latency_cycles N`` and fails when ``N`` exceeds 30 at width
32. A watchdog ends the run after 100,000 cycles. The last line is
``BENCH PASS`` or ``BENCH FAIL``.

``tests/decoder/run.sh`` (``make decoder-bench``) runs the model selftest and
checks that the committed vectors equal a fresh run of the generator. It then
builds the bench with Verilator (``--binary --timing``) into
``build/decoder_tb/`` at ``DECODER_WIDTH`` 32 and 16, given as a parameter of
the bench top, and runs both. It fails on a missing tool or file, a build
error, a simulation error or a missing ``BENCH PASS``. The bench also runs
under Icarus Verilog (``iverilog -g2012``), outside the script.

========================== ========= ========= ==================
run                        width 32  width 16  result
========================== ========= ========= ==================
latency (cycles)           24        40        fixed for every flit
output burst spacing       16        32        every flit
cases, three phases        305       305       pass (Verilator and Icarus)
========================== ========= ========= ==================

We saw the bench fail on faults put into copies of the decoder: a latency of
32 cycles, a Chien search that skips position 511, no CRC check on zero
syndromes, a corrected flag stuck at zero, a one-cycle gap between output
bursts, output of flits from before a reset, a tag taken from the input, words
taken while ``in_valid`` was low, a delay line two words short, a CRC seed of
zero, a root count that accepts any nonzero count, and a degree check that
ignores the terms above ``x^4`` or only the ``x^5`` term. Removing the CRC
field comparison of the last word changes nothing at widths 32 and 16, since
that word holds no CRC bits.

Top-level bench
---------------

``tb/orizaba_tb.sv`` instantiates ``orizaba_chip`` once as ``dut`` and was
written from :doc:`specification` and :doc:`interface` alone. Its peer model
keeps its own sequence, acknowledgment and credit state, replays go-back-N on
the adapter's NAK, sends a handshake every ``P`` slots and checks every flit
the adapter sends: the code, the header fields against the window rules and
the order of delivery. Its host model counts credits as the host must and
checks every packet. A bench-side encoder is checked against the model's
vectors at the start of each run. A watchdog ends every run.

``tb/run.sh`` builds the bench with Verilator and runs each test; sign-off
runs the same list from ``design.json``.

============== ================================================================
run            what it covers
============== ================================================================
``workload``   a throughput window of full line rate both ways for about
               28,000 core cycles, with a replay burst of 32 flits across slot
               127 to 0 and scrub passes over all 128 written slots, which
               gives the throughput figures; then the peak window for power,
               with replay bursts back to back, both directions at full rate
               and the scrubber running, until two scrub passes end in it;
               every payload once and in order, an empty log and ``alarm``
               low; prints what each activity did in each window
``errors``     one to four bit errors in header, payload, CRC and check bits
               corrected; five to forty errors, a miscorrection pattern, a
               zero-syndrome flit with a bad CRC, invalid types, reserved bits
               and the all-zero flit caught and replayed; a partial flit
``replay``     a full 128-flit window, the replay time-out with the NAK lost,
               a lost last flit found by a handshake, a NAK during a replay,
               a stale NAK ignored, and a time-out of one slot with delayed
               acknowledgments, after which no flit below an acknowledgment
               may be sent
``credits``    the peer withholds credits, new flits stop at exactly four
               built, host credits reach zero; dropped host packets; credits
               return; a slow peer host holds entries over an adapter reset
               and the adapter keeps to the advertised room
``reset_chip`` ``rst_n`` in mid-traffic, with an access in the first beat
               after the reset ends; ``rst_n`` again while the peer still
               answers the last restart (the four-request wait); old credit
               fields sent to a down adapter are ignored
``reset_link`` link receive soft reset in mid-traffic, then a flit on the
               first beat after the NAK handshake that ends it
``reset_host`` host receive soft reset in mid-traffic, then a packet on the
               first beat after the credit restart packet
``restart``    the peer alone restarts in mid-traffic; built flits are
               discarded and counted, ``alarm`` stays low; the peer restarts
               again before it is up, and the adapter sends no data while it
               answers
``bist``       March C- on the six SRAMs, ``bist_done`` high and ``alarm``
               low, functional ports idle; then a functional start
``config``     the register map, read-only and unused addresses, dropped host
               packets, handshake periods of 4 and 0, scrub enable
``wrap``       both directions past sequence 4095, with a replay across 0
``scrub``      upsets stored through ``INJECT``: corrected and rewritten by the
               scrubber, replayed clean; uncorrectable on an unacknowledged
               flit, logged and replaced by a lost flit; on an acknowledged
               flit, logged only; log overflow; every damaged slot rebuilt
============== ================================================================

Every run applies the peer's rules of the specification's Restart section
itself, and two checks hold in every run: the adapter comes up only after
four restart requests since ``rst_n``, and it sends no data while the peer's
restart requests arrive. The margins of these checks (two and three slots)
come from the decode latency, so an adapter that breaks a rule inside them is
not caught. The data check and the acknowledgment check of ``replay`` have
not been seen to fail on a faulty adapter.

What the pins cannot show is left to other tests: the decoder's latency (its
unit bench), an upset in a voter (the lane fault test), and collisions that
must meet in one exact cycle (a counter cleared as it counts, a bit cleared as
it is set). Those rules are in the RTL of ``config_registers`` and are not
timed from the pins.

Link layer unit bench
---------------------

``tests/link_layer/run.sh`` builds ``link_layer`` with the real decoder and
encoder and four replay banks on the kit's SRAM model, at widths 32 and 16,
and loops the link back through a word assembler. Besides full load, link
errors, scrub corrections, lost flits, a receive reset and a scrub stress of
300 upsets checked against a shadow copy, it has directed cases for the
scrub discard window that the pins cannot set up. It watches the scrubber's
pick by hierarchical reference and offers a host payload so that a build of
the picked slot starts in the pick cycle or the next, with and without a
serializer read in the request cycle (``split0`` to ``split3``). It also puts
a transmit write to a slot with a correctable upset at the verdict, where the
first rewrite would go, and between the two rewrite rows (``rewrite0`` to
``rewrite2``). In each case the slot must end holding the new codeword whole,
with no rewrite after the write and nothing logged. Each case failed on an
RTL copy without the matching discard check. A read of an old row 0 with a
new row 1 was never produced, because the new row 1 is written about 19
cycles after the pick and the scrubber has read both old rows by then.

The loopback can also stand in for a peer that holds its ack field, sets
``restart_req`` in one handshake (the codeword is encoded again) or delays
every flit by a number of core cycles. Three peer cases use it, each run
alone after the bring-up. ``timeout`` releases a held ack into the apply
cycle of a time-out go-back (``REPLAY_TIMEOUT`` 2, a handshake every second
slot, verdicts aimed at slot cycles 120 and 121), and then with
``REPLAY_TIMEOUT`` 14 releases it as the count reaches its limit, so that
``acked`` moves in the slot of the decision at which the time-out would fire.
``restart`` sets ``restart_req`` with the receive buffer part full and aims it
at the cycle before a slot decision, so that a build and a handshake decision
fall in the cycle after the restart. ``scrub_off`` stores a flit with six
upsets with the scrub enable clear, and a lost flit must go out within three
time-outs, with no pass counted, one log entry and one alarm. Each case must
reach its condition, or it fails. Three checks run in every case and in the
full sequence: the specification's replay time-out rule at every slot
decision, no data slot decided behind ``acked``, and an advertised credit
never beyond ``expected - occupancy + 64``. On the RTL before the mends of
these three faults each peer case failed at both widths and the full
sequence passed.

Voted lanes
-----------

``tests/voter/run.sh`` builds three ``protocol_state_lane`` instances wired as
in the replay controller (Icarus Verilog) and inverts bit 4 of lane 0's voter
output across one clock edge in which the lanes hold their value, and checks
that lane 0's copy took the upset. Lanes 1 and 2 must keep the right value and lane 0 must take
it back at the next edge. The same inversion in all three voters, which is
what one shared voter would spread, must persist, and the script fails if the
test does not see it. ``tests/voter/check_lanes.py`` holds the synthesized
netlist to three kept lane modules of 74 flops, each with its own logic, at
``u_lane0`` to ``u_lane2``. It was seen to fail on a netlist with the lanes
flattened and on one with a lane instance renamed.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. Three survivors of the first draw got better tests: errors at
the same bit of several 16-bit decoder words (a Chien constant at one word
position), a check that the scrub pass count advances by one per pass, and
receive clocks 0.1% off nominal in the ``errors``, ``replay`` and ``scrub``
runs, since they are asynchronous to the core. With these, 26 of 30 and 17 of
20 are caught. The survivors that remain change nothing the pins can show:

=============================================== =============================================
survivor                                        why no run can catch it
=============================================== =============================================
host capture writes idle beats into its FIFO    matters only if the parser holds for more
                                                than 16 beats, which the credit rule prevents
receive-bank read granted beside a write        reaches only an entry's first fetch, which
                                                never meets a write at the specified rates
link capture on the falling clock edge          legal input timing (0 to 6.0 ns after the
                                                rising edge) gives the same bytes
link capture reset released one beat early      the specification fixes only the latest beat
                                                that must be accepted
host serializer word index bit inverted         the bit is wrong only on cycles that do not
                                                use it
``scrub_pass_done`` not reset                   its input is 0 throughout ``rst_n``
CRC recheck enabled between flits               the CRC restarts at each flit's first word
=============================================== =============================================

Netlist simulations
-------------------

Four Icarus benches in ``tests/netlist/`` run on the final netlist, which the
flow writes from the routed database without fill and bond pads
(``tests/netlist/run.sh scan|bist|reset|capture|all``). The kit's flop and latch
models get a 0.1 ns output delay in a copy made at run time, since without it
bits are lost behind the clock tree. The script fails when Icarus 12 is found
in place of 13, whose models leave the cells' delayed nets undriven.

* ``scan`` holds the scan mode, shifts a different pseudo-random stream into
  each of the 16 chains for 1,000 cycles of 50 ns, and measures each chain's
  length twice: by the delay after which its output repeats its input, and by
  the cycle where the output first becomes known. Both must equal the scan
  stage's chain report, and the netlist must hold as many scan flops, spare
  flops and lockup latches as the report lists. Every spare gate
  (``spare_*``) must have its inputs on tie cells and its outputs open.
* ``bist`` runs the March C- test in ``bist`` mode until ``bist_done``, with
  ``alarm`` low. It counts five reads and five writes on every row of all six
  SRAMs at their BIST pins, checks that the transmit frames stay low, that the
  result holds for 200 cycles and that ``bist_done`` falls with ``rst_n``.
* ``reset`` starts every register unknown, runs all three input clocks in the
  functional mode and checks that ``alarm``, ``bist_done``, ``link_tx_clk``,
  ``link_tx_frame``, ``host_tx_clk`` and ``host_tx_frame`` are known from
  0.2 ns after ``rst_n`` falls and stay known for 2,000 cycles after it rises.
  The data pins are reported and not judged: ``link_tx_data`` is unknown in
  the CRC and check beats of each handshake, because the encoder's ``crc`` and
  ``remainder`` registers have no reset and the gates pass their unknown start
  value on, although ``in_first`` selects the initial value. Enumerating the
  83-gate cone of ``crc[3]`` over 200 values of the unknown bits always gave
  the same result, which shows the artefact for that bit only.
* ``capture`` traces each chain in the netlist from its scan output back to
  its scan input, through buffers, delay cells and lockup latches, and
  writes the flops in chain order into an include for the bench. In the scan
  mode it loads pseudo-random bits into every chain, drops ``scan_en`` for
  one capture cycle with random values on the receive pins, samples every
  flop's data input by name just before the capture edge, and unloads while
  the next pattern loads. Each bit that leaves a chain must equal the data
  input that its flop saw. Eight patterns are run, and more than half of the
  sampled inputs must be known. The expected values come from the netlist
  itself, so the bench shows that capture loads every flop from its data
  input through the test clock muxes and that the unload order is right, not
  that the logic is correct; equivalence covers that.

``tests/netlist/run.sh --negative`` plants one fault for each bench, and each
must fail for that fault alone:

========= ================================================= ==========================================
bench     bad input                                         what the bench saw
========= ================================================= ==========================================
scan      flop ``bist_done_core`` left out of its chain      chain 9 delivered after 414 cycles, not 415
bist      bit 17 of row 37 of replay bank 2 stuck at 1       ``alarm`` high from cycle 339
reset     the register behind ``link_tx_frame`` unreset      ``link_tx_frame`` unknown 2 ns after reset
capture   the scan enable of a mid-chain flop in chain 3     chain 3 position 203 captured 1 where its
          held high                                         data input was 0, in pattern 1
========= ================================================= ==========================================

These benches have no timing. They show that every chain is stitched in order
with its lockup latches passing data in the right cycle, not that the latches
cover the clock skew; ``scan_capture`` times capture.

On run 041's final netlist ``capture`` compared 50,565 captured bits in eight
patterns with no mismatch, and 2,043 sampled data inputs were unknown (384
in each of the first four patterns, 2 to 320 in the others), in 263 s.

Own sign-off checks
-------------------

``make own-checks`` runs our own checks on the final database after the
sign-off command, one result line each in ``build/checks/summary.txt``, and
``make own-checks-negative`` runs each on a bad input, where it must fail for
the planted reason.

================= ============================================ ==========================================
check             what passes                                  bad input
================= ============================================ ==========================================
electromigration  every segment and via at 1.25 times the      one segment at 1 A, and an unreadable row
                  drop analysis's current stays under 70% of
                  the limit at 125 C
utilization       synthesized cell and SRAM area over the L    a floorplan report with a fifth more cell
                  is 52% within one point                      area
lane_spacing      the closest copies of a voted register in    a ``u_lane1`` register moved onto its
                  two lanes are 20 um apart or more            ``u_lane0`` copy
decoder_latency   the decoder bench's latency at width 32 is   a decoder with eight more output stages
                  30 cycles at most
routing_layers    no signal wire or via of the routed DEF      the DEF with one segment moved up to
                  lies above Metal5 (port pins on the bond     TopMetal1
                  pads left out)
netlist_scan,     the four netlist benches above               their ``--negative`` cases
netlist_bist,
netlist_reset,
netlist_capture
scan_capture      setup and hold slack of capture in the scan  1 ns of hold uncertainty, and the scan
                  mode are not negative at any corner          mode's constraints with ``scan_en`` high
antenna_strict    no gate of the GDS, SRAMs' own layout        one gate whose 30 um Metal4 wire reaches
                  included, breaks an antenna rule with a      its driver only through Metal5
                  driver or diode counted only from the metal
                  that joins it
================= ============================================ ==========================================

``scan_capture`` times capture in the scan mode, which no sign-off mode
covers: the scan mode's clock (``core_clk`` at 50 ns), port delays and held
pins, with ``scan_en`` low (``tests/layout/scan_capture.sdc``). It reads the
final netlist with the sign-off's parasitics in OpenSTA, one corner a session,
and reads back from the timer's own constraints that ``test_mode`` is held
high and ``scan_en`` and ``bist_mode`` low. In this mode every flop takes
``core_clk``, so the paths between the receive domains and the core, which
the functional mode bounds as crossings, are timed for hold too. On run 041's
database it passed at the three corners:

====== ============ ===========
corner setup (ns)   hold (ns)
====== ============ ===========
slow   +0.293       +0.055
typ    +3.129       +0.081
fast   +4.395       +0.051
====== ============ ===========

The worst setup path ends at ``alarm``, whose delay is bounded to 7.5 ns in
every mode. Of the paths into the synchronizers' first stages, the worst hold
slack was +0.127 ns at the fast corner, from the link receive FIFO's read
pointer to its synchronizer.

The technology LEF's current limits (``DCCURRENTDENSITY``) hold for 11 years
at 105 C (SG13G2 Process Specification, section 2.15, Maximum Current
Densities), and the kit gives none at 125 C. The electromigration check
derates them by Black's equation with a current exponent of 2 and an
activation energy of 0.9 eV, the upper end for aluminium-copper lines, which
gives half the 105 C figure. The currents are the drop analysis's at the
typical corner.

A segment is judged on the width of the conductor that carries its current.
Rectangles of one layer that overlap or meet end to end with the same extent
across are joined first: the pad ring's supply bus is drawn as one rectangle
per pad and filler cell, some 1 um long, and a supply pad's 3 um landing strip
continues its 70 um bond pad. A standard cell's supply finger that lies on
its rail takes the rail's width, because the drop analysis strings the rail's
nodes through the finger (the finger's own current, 0.023 mA at most, is well
under its limit). On run 021 these rules took the check from 379 segments
over (worst 3.35) to 86 (worst 2.83), all on four Metal1 rails under clumps of
eighth-level clock buffers, each rail fed only from strap via stacks 75.6 um
apart. The bad input with one segment at 1 A must give a worst ratio of 100 or
more, which the real layout cannot reach.

Beside the table by layer, the check prints the worst figure of each element
class, placed by position: a segment at its midpoint and a via array at its
centre. A pad strap is a special wire of a supply net with a stripe that
reaches outside the core ring, and its vias belong to it; the rest outside
the ring lies in the pad cells and bond pads. Between the core box and the
ring's outer edge lie the core ring and its joints to the straps. Inside the
core box, Metal1 holds the cells' rails, Metal2 to Metal5 the SRAMs' pins and
their grid, TopMetal1 and TopMetal2 the straps, and every cut layer the via
stacks. The classes only group the figures; pass and fail are judged on every
segment and via as before.

``antenna_strict`` (``tests/layout/antenna_strict.sh``) runs the kit's
antenna deck on the final GDS, which holds the SRAMs' own layout, in a copy
made at run time with two changes. A layer's ratio counts a driver's or
diode's diffusion only when that layer and the ones below it join it to the
gate, and every net is held to the ratios without a protection diode (200
for the cumulative metal, 20 for the cumulative vias). The kit's deck counts
a net as protected once any diffusion joins it through all layers, so a gate
whose wire reaches its driver only through a higher metal passes it, and
OpenROAD's ``check_antennas`` sees neither the metal nor the gates inside the
SRAMs; the sign-off's antenna check passes such nets too. Each gate over a
limit is reported once, on the first layer where it breaks the rule, with its
cumulative ratio. A run took 21 to 22 minutes on the chip at four threads
(runs 079 and 080). On run 079, run 075's layout rebuilt, it failed on eight
gates inside the SRAMs, at four input nets, the worst at 261.6 against 200
on Metal4 in receive bank 1; on run 080, with the SRAM antenna diodes, on
one standard-cell net at 200.4 on Metal3 (``signoff/pending``). The bad input
(``tests/layout/antenna_bad_gds.py``) fails it at 475 against 200 on Metal4,
and the kit's own deck reports no item on the same input.

``routing_layers`` stands in for the sign-off's top-layer rule, which counts
each signal port's pin on its bond pad (drawn by the kit on TopMetal2) as a net
above Metal5. Segment widths come from the database, since the current file
gives only the two ends of each segment.
