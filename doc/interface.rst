Orizaba-D2D interface
=====================

This is what the link peer, the host and a tester see of the adapter. All
byte streams are single data rate, eight data pins and a frame pin per
direction, with the clock forwarded beside them.

Pins
----

===================== ===== ====== ==================================================
pin                   dir   side   use
===================== ===== ====== ==================================================
``core_clk``          in    south  core clock, 133.3 MHz (7.5 ns)
``rst_n``             in    south  chip reset, asserted low, asynchronous
``test_mode``         in    south  1 in ``scan`` mode
``scan_en``           in    south  1 to shift the scan chains
``bist_mode``         in    south  1 in ``bist`` mode
``alarm``             out   south  error summary (``func``) or BIST failure (``bist``)
``bist_done``         out   south  memory BIST finished
``link_rx_clk``       in    east   forwarded link receive clock, 66.7 MHz
``link_rx_frame``     in    east   first beat of a flit
``link_rx_data[7:0]`` in    east   flit bytes; scan chain inputs 0 to 7
``link_tx_clk``       out   south  forwarded link transmit clock, ``core_clk`` / 2
``link_tx_frame``     out   south  first beat of a flit
``link_tx_data[7:0]`` out   south  flit bytes; scan chain outputs 0 to 7
``host_rx_clk``       in    west   forwarded host receive clock, 66.7 MHz
``host_rx_frame``     in    west   high on every byte of a packet
``host_rx_data[7:0]`` in    west   packet bytes; scan chain inputs 8 to 15
``host_tx_clk``       out   north  forwarded host transmit clock, ``core_clk`` / 2
``host_tx_frame``     out   north  high on every byte of a packet
``host_tx_data[7:0]`` out   north  packet bytes; scan chain outputs 8 to 15
===================== ===== ====== ==================================================

Data on a forwarded interface changes after a rising edge of its clock and is
sampled on the next rising edge. Input budgets are 6.0 ns (link) and 7.5 ns
(host) after the receive clock's edge, output budgets the same against the
forwarded clock, into 10 pF. ``alarm`` and ``bist_done`` are asynchronous
status outputs.

The remaining 16 pads are supplies: five ``VDD`` and five ``VSS`` for the
core, three ``IOVDD`` and three ``IOVSS`` for the pad ring.

Link
----

A flit is 64 beats, beat ``j`` carrying ``flit[8j+7:8j]`` with
``link_*_data[i] = flit[8j+i]``. ``link_*_frame`` is high on beat 0 and low on
beats 1 to 63. Flits may follow each other with no gap. A frame pulse before a
flit has all 64 beats discards the partial flit and starts a new one. An empty
slot has the frame low. The flit format, the code and the protocol are in
:doc:`specification`.

Host packets
------------

``host_*_frame`` is high on every byte of a packet and low for at least one
beat between packets. Byte 0 is the packet type. Multi-byte values are sent
least significant byte first.

Host to adapter (``host_rx``):

======= =============== ====== ===================================================
type    name            bytes  contents after the type byte
======= =============== ====== ===================================================
0x01    data            49     48 payload bytes, byte ``k`` becomes flit byte ``8 + k``
0x02    config write    6      register address, 32-bit value
0x03    config read     2      register address
======= =============== ====== ===================================================

A packet of another type or length is dropped and counted in
``HOST_DROPPED``. A data packet needs a credit, which is spent by its type
byte whatever its length, since the host counts every data packet it starts.
One sent without a credit is dropped and counted in ``HOST_DROPPED`` as well.
A config read that arrives while the read data of an earlier one is still
waiting to be sent is dropped and counted.

Adapter to host (``host_tx``):

======= =============== ====== ====================================================
type    name            bytes  contents after the type byte
======= =============== ====== ====================================================
0x81    data            49     the 48 payload bytes of an accepted data flit
0x82    credit          2      ``G``, credits granted since the last restart, mod 256
0x83    read data       6      register address, 32-bit value
0x84    lost            3      12-bit sequence of a flit lost at the peer (two bytes)
0x85    credit restart  2      ``G`` after a restart of the host receive path
======= =============== ====== ====================================================

The host counts the data packets it has sent, ``U``, and may send one more
while ``G - U`` (mod 256) is above zero. A credit restart packet tells the
host to set ``U`` to zero and take the new ``G``. It is the first packet
after each reset of the host receive path, and the host sends nothing between
starting such a reset and receiving it.

The adapter sends at most one packet at a time, in this order of priority:
credit restart, read data, credit, then data and lost notices in sequence
order. A credit packet is sent whenever ``G`` has changed since the last one.
Read data follows its config read within 64 host beats, from the read's last
byte to the first byte of its read data.

Registers
---------

Registers are 32 bits wide and addressed by an 8-bit index. Unused bits read
0, write-only registers read 0, writes to read-only registers and unused
addresses are ignored, and a read of an unused address returns 0.

======= =================== ====== ============================================================
index   name                access contents
======= =================== ====== ============================================================
0x00    ``ID``              RO     0x4F5A_0001
0x01    ``CONTROL``         RW     [0] scrub enable (1), [15:8] ``HANDSHAKE_PERIOD`` (16),
                                   [23:16] ``REPLAY_TIMEOUT`` in slots (32)
0x02    ``SOFT_RESET``      WO     [0] reset the link receive path, [1] reset the host receive path;
                                   self-clearing
0x03    ``STATUS``          RO     [0] link up, [1] ``alarm`` pin, [2] link receive path in reset,
                                   [3] ``nak_pending``, [15:8] receive buffer occupancy,
                                   [23:16] ``next_build - acked``
0x04    ``ALARM``           W1C    [0] uncorrectable replay entry, [1] lost flit sent or received,
                                   [2] error log overflow
0x05    ``LOG_HEAD``        RO     [6:0] slot of the oldest log entry, [7] valid, [11:8] entries
0x06    ``LOG_POP``         WO     any write removes the oldest log entry
0x07    ``SEQUENCE``        RO     [11:0] ``next_send``, [27:16] ``expected``
0x08    ``CORRECTED``       RC     received flits with at least one corrected bit
0x09    ``UNCORRECTABLE``   RC     received flits found uncorrectable
0x0A    ``NAK_SENT``        RC     NAK handshakes sent
0x0B    ``REPLAYS``         RC     go-back-N replays started (NAK or time-out)
0x0C    ``SCRUB_REWRITES``  RC     replay entries rewritten by the scrubber
0x0D    ``LOST``            RC     every lost flit sent (replays too) or accepted, and flits
                                   discarded by a restart
0x0E    ``HOST_DROPPED``    RC     host packets dropped
0x0F    ``SCRUB_PASS``      RO     [15:0] core cycles of the last complete scrub pass,
                                   [31:16] scrub passes completed
0x10    ``INJECT``          WO     [8:0] first flit bit, [12:9] bit count (0 to 8, a larger
                                   count inverts nothing); self-clearing
======= =================== ====== ============================================================

Counters (RC) are 16 bits, saturate at 0xFFFF and clear on a write of any
value; a read leaves them unchanged. ``HANDSHAKE_PERIOD`` of 0 is taken as 1. The error log holds eight
entries; a ninth is dropped and sets ``ALARM[2]``.

The ``alarm`` pin is the OR of the ``ALARM`` bits in ``func`` mode.

``INJECT`` tests the scrubber and the replay path in the field and on the
bench. A write with a non-zero count arms a one-shot upset: the next data flit
built into the replay buffer is stored with ``count`` consecutive bits
inverted, from flit bit ``first`` upwards (modulo 512). The stored copy is
what the serializer sends and what the scrubber reads, so the upset behaves
like one that struck the SRAM. A second write before the first is used
replaces it, and a write with a count of 0 cancels an armed upset.

Where requests meet
-------------------

============================================== =====================================================
case                                           outcome
============================================== =====================================================
config write clears a counter as it counts     the count is kept: the counter reads 1 afterwards
``ALARM`` write-1-to-clear as the bit is set   the bit stays set
``LOG_POP`` as a new entry is logged           both happen
config write of ``CONTROL`` as a slot starts   the new value applies from the next slot decision
replay banks, several requests in one cycle    serializer read, transmit write, scrub rewrite,
                                               scrub read, in that order; the others wait
transmit write to a slot the scrubber has      the scrub's remaining rewrites and its log entry are
picked, from the pick to its last rewrite      cancelled, and the slot is scrubbed on the next pass
receive banks, write and read in one cycle     the decoder's write goes first, the host read waits
decoder input, received and scrub flit ready   the received flit goes first, at a flit boundary;
                                               a flit being fed is never interrupted
scrub rewrite of a slot between the            each row is sent as stored when it is read, so one
serializer's two row reads of it               row may leave corrected
host credit, packet arrives as a credit is     the credit is sent in a later packet; ``G`` and the
granted                                        packet count are independent counters
NAK and periodic handshake due together        one handshake carries both
restart request and data both pending          the handshake goes first
============================================== =====================================================

Resets
------

======================== ==================================================================
reset                    effect
======================== ==================================================================
``rst_n``                every domain. The adapter restarts the link (handshakes with
                         ``restart_req``) and sends a credit restart packet to the host
                         once its receive path is out of reset. The error log, counters
                         and registers return to their reset values.
link receive reset       the link capture domain, its FIFO pointers and their
(``SOFT_RESET[0]``)      synchronizers, the core-side word assembly and the receive word
                         FIFO. A partly received flit is lost. The protocol state is kept.
                         When the path is out of reset the adapter sends a handshake with
                         ``nak`` set if it is up, so the peer replays anything lost; a
                         down adapter resumes its restart handshakes.
host receive reset       the host capture domain, its FIFO pointers and their
(``SOFT_RESET[1]``)      synchronizers and the packet parser. A partly received packet is
                         lost, and every credit the host holds is cancelled. Payloads
                         already complete are kept and sent. When the path is out of reset
                         the adapter sends a credit restart packet.
======================== ==================================================================

No port accepts a transfer while the logic behind it is in reset. A reset
path is out of reset, and accepts a transfer on the first beat after, in
these cases:

* link receive: the first beat of the adapter's first handshake with
  ``restart_req`` after ``rst_n``, or of its first handshake after a link
  receive reset (a NAK handshake while up);
* host receive: the first beat of the credit restart packet.

The core clock domain and the two divided transmit domains are reset only by
``rst_n``. While in reset the transmit ports send nothing (frames low).

Test modes
----------

In ``scan`` mode every flop is clocked by ``core_clk`` through test clock
muxes. Chain ``i`` (0 to 7) shifts in on ``link_rx_data[i]`` and out on
``link_tx_data[i]``; chain ``8 + i`` shifts in on ``host_rx_data[i]`` and out
on ``host_tx_data[i]``. The forwarded clock outputs are held low. ``rst_n``
reaches every flop directly, bypassing the synchronizers and soft resets.

In ``bist`` mode the memory BIST runs March C- on all six SRAMs through their
BIST ports at the core clock. It starts when ``rst_n`` is released, raises
``bist_done`` when all six are tested, and raises ``alarm`` at the first
mismatch. Both hold until ``rst_n``. The functional ports are idle during the
test.
