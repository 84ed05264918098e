Model checking
==============

We checked the link protocol and the replay-bank pipeline in Murphi before
writing their RTL. There are two models in ``model/``, checked with rumur:
``protocol.m`` holds the messages between two adapters, and
``replay_pipeline.m`` follows the replay banks cycle by cycle. ``make model``
runs both at the sizes listed below. It is not part of CI. Each run stops at
the first error, prints the shortest trace to it and fails. A run that takes
more than five minutes (``MODEL_TIME_LIMIT``) also fails.

Both models were written from the specification alone. Each fault they found
is listed at the end with its trace, the rule now in the specification and
the bench test that covers it. Every added rule has a constant ``FIX_...`` in
its model. Setting it to false brings the counterexample back.

Link protocol model
-------------------

Adapter A sends host payloads to adapter B. Both adapters run the whole
protocol, so B returns acknowledgments, credits and NAKs in its handshakes,
and a reset of either end is covered. Each direction is a link that holds one
flit in flight. A flit can arrive good, arrive uncorrectable (dropped by the
receiver) or vanish. The model covers:

* sequence numbers, cumulative acknowledgment and the credit limit;
* NAK on an uncorrectable flit and on a gap, and go-back-N replay;
* handshakes carrying ``next_send``, sent at any slot;
* the replay time-out, which may fire at any slot while flits are
  unacknowledged;
* the build limit counted from ``next_new`` and the replay window;
* host credits (one per free build place, never more than the free replay
  slots), a host that sends only with a credit, and a host receive reset
  that cancels the credits;
* ``rst_n`` of either adapter with ``restart_req``, ``restart_ack`` and
  ``peer_restart_seen``;
* lost marks from the scrubber on unacknowledged slots, sent as lost flits;
* the NAK handshake after a link receive reset.

Payloads are tracked with two marked payloads, as is usual for a protocol
that does not look at its data. The host picks any payload as the first mark
and any later one as the second, and all others are unmarked. The receiving
host must never get a mark twice and never the second before the first.
A mark may go missing only when a reset or restart discarded it while it was
undelivered, or when it arrived as a lost notice.

The model checks:

* every payload is delivered at most once and in order, or reported lost, or
  discarded by a restart;
* once the link has drained with both ends up, no marked payload is missing
  without a reason;
* the receive buffer never overflows, and the host never holds more credits
  than there are free build places;
* a replay slot is never written while its codeword is unacknowledged, and the
  serializer finds in the slot at ``next_send`` the codeword of that sequence;
* ``acked``, ``next_send``, ``next_new`` and ``next_build`` stay in that
  order;
* a message that the receiving state does not expect is an error: an
  acknowledgment of a flit never sent, or a sequence beyond the replay window,
  on a flit sent since the last restart of either end;
* no NAK is sent on a link that has lost no flit and seen no reset;
* no deadlock: from every state the link can drain with both ends up
  (a rumur liveness property, checked in two of the runs).

Sizes and what the model leaves out:

* sequence numbers are taken mod 16 (ahead means 1 to 7 in front), with
  four replay slots, two build places ahead of ``next_new`` and one or two
  receive buffer entries, in the place of 4096, 128, four and 64. Two build
  places instead of four keep the build limit below the replay window, as
  in the design, so both limits are reached;
* one flit in flight per direction;
* B sends no data, so the path from B to A carries only handshakes. A's own
  NAKs are left out, since they could only ask B to replay nothing;
* a data flit takes its acknowledgment and credit fields when it is sent,
  not when it is built;
* the handshake period and the replay time-out are free, not counted;
* the restart blackout below is modelled as "a ``restart_ack`` sent before
  the peer could have seen the reset is ignored", not as a count of slots;
* at most one or two resets per run.

To keep the state space finite, the model keeps A's sequence space rotated so
that ``acked`` reads 0. Where sequence 0 lies in that frame matters only while
a restart is under way. Once both ends are up with no restart flag left it is
forgotten, and the next reset may place it anywhere, as after a long run of
traffic. This allows a few histories that need more traffic than the run
contains, but it hides none.

Replay-bank pipeline model
--------------------------

Every rule firing is one core cycle. Two slots of two rows each share the
bank. In each cycle the serializer may read, the transmitter writes its rows,
the scrubber rewrites or reads, and the bank grants one of them in the order
serializer read, transmit write, scrub rewrite, scrub read. The others wait,
and nothing bypasses the bank. A row holds a codeword version and a fault
(clean, correctable or uncorrectable). Between cycles a row can be upset, and
the peer can acknowledge a slot.

* The transmitter starts a codeword when a payload is staged and the slot's
  old codeword is acknowledged. It writes row ``2s``, then waits any number of
  cycles for the encoder, then writes row ``2s+1``.
* The scrubber walks the slots and picks one that has been written and is not
  being built. It reads the two rows and waits any number of cycles for the
  decoder. A clean verdict ends the slot. A corrected one rewrites both rows.
  An uncorrectable one, or rows of two versions, is logged, and the slot is
  marked lost when unacknowledged.
* A transmit write to the slot inside the discard window cancels the remaining
  rewrites and the log entry.

The model checks that a slot that is not being built holds one codeword, that
a rewrite never writes over a newer codeword, that the log never names a slot
read as halves of two codewords, that a lost mark falls on the codeword that
was found uncorrectable, and that from every state the pipeline can return to
idle.

It leaves out the serializer's data, the decoder's sharing with received
flits (covered by the free decoder delay), the error log's depth, and the
build limit, which two slots never reach.

Decisions where the specification is silent
-------------------------------------------

* Within one good flit, the restart flags are handled first, then the
  transmit state, then the receive rules. So the fields of a restart request
  apply to the restarted state.
* A down adapter drops uncorrectable flits without a NAK, as it does data
  flits, and a handshake that shows a gap does not NAK while down.
* When ``nak_pending`` clears before the NAK handshake has gone out, the
  handshake is still sent. It is harmless.
* Only handshakes carry ``nak``, ``restart_req`` and ``restart_ack``. Data
  and lost flits carry them clear.
* The NAK handshake after a link receive reset does not set ``nak_pending``.
* An adapter keeps building while down and while ``peer_restart_seen`` is set.
  Only sending stops.
* "Not behind" for the credit limit includes equal.
* A slot counts as built, and its lost mark clears, when its second row is
  written.
* The scrubber decides on the state at the start of a cycle, so it can pick a
  slot in the cycle in which the transmitter starts building it.
* A grant and its bank access are one cycle apart for every requester, so the
  model puts the access at the grant without changing the order.

Results
-------

Runs of ``make model`` with the rules added below, four threads each. The
five runs took 6 minutes 49 seconds in all.

=========================== ===================================== ========== ======== ========
run                         sizes (slots, build, receive, resets) states     time     result
=========================== ===================================== ========== ======== ========
``protocol_window``         4, 2, 2, none                         9,202,305  94 s     pass
``protocol_progress``       4, 2, 1, none, with liveness          705,688    19 s     pass
``protocol_reset``          4, 2, 1, one                          7,728,138  97 s     pass
``protocol_double_reset``   2, 1, 1, two, with liveness           3,901,213  140 s    pass
``replay_pipeline``         2 slots, 3 versions, with liveness    981,592    14 s     pass
=========================== ===================================== ========== ======== ========

Liveness is not checked at the largest sizes or with one reset at four slots,
because rumur's liveness pass takes more than five minutes there.

Each ``FIX_`` constant set to false fails with the trace described below.
A handshake that carries ``next_build`` instead of ``next_send`` fails "no
NAK on a clean link" within nine steps.

Counterexamples
---------------

Every trace below is the shortest the model found. Each one led to a change
in the specification.

**Replay leaves next_send behind acked** (``FIX_SEND_FOLLOWS_ACK``). A sends
flit 0, its replay time-out moves ``next_send`` back to 0, B accepts flit 0
and acknowledges 1, and A's ``acked`` becomes 1 with ``next_send`` still 0.
A then sends flits that are already acknowledged. Once the slot of
``next_send`` has been built again, A sends a newer codeword as a replay
without checking the credit limit. Rule: when ``acked`` moves past
``next_send``, ``next_send`` takes the new ``acked``.
Bench test: ``REPLAY_TIMEOUT`` of 1 with the peer delaying its
acknowledgments. After each acknowledgment of ``s``, no flit below ``s`` may
be sent. The link layer unit bench's ``timeout`` case also releases an ack
into the cycle in which a time-out go-back is applied.

**Data sent while peer_restart_seen is set** (``FIX_NO_DATA_WHILE_SEEN``).
A restarts for B's request and answers with ``restart_ack``. B comes up, and
A sends payload P before any flit without ``restart_req`` has come back from
B. B delivers P and is reset. A's next handshake still carries
``restart_ack``, so B comes up at once. A does not restart, because
``peer_restart_seen`` is still set, and its time-out replays P, which B
delivers a second time. Rule: while ``peer_restart_seen`` is set the adapter
sends no data flits, so whenever the peer may take ``restart_ack`` the
adapter still holds its restarted state.
Bench test: the bench peer restarts and then restarts again before it sends
any flit without ``restart_req``. The adapter must send no data in between,
and no payload may reach the host twice.

**Stale restart_ack after a second reset** (``FIX_ACK_BLACKOUT``). B restarts
for A and sends handshake H with ``restart_ack``. A comes up on an earlier
one and sends flit 0, which B accepts, clearing ``peer_restart_seen``. A is
reset while H is still on the link, takes H, and comes up before B has seen
its new request. B then acknowledges flit 1, which A's new state never sent.
A's next flit 0 is dropped by B as a duplicate and acknowledged, so a payload
is lost with no notice, or the buffer overflows. An adapter that has lost its
state can only recognise an old answer by time. Rule: after ``rst_n``, an
adapter takes ``restart_ack`` only from flits that arrive after it has sent
four restart requests (512 core cycles). A stale answer is one the peer
started before it had decoded this adapter's last flit from before the reset.
That flit ends within one flit time and is decoded within about 60 cycles, and
the answer needs one more flit time to arrive, so it is in within about
340 cycles.
Bench test: ``rst_n`` within one flit time after the adapter comes up, while
the bench peer still sends ``restart_ack``. The adapter must not come up
before its fourth restart request, and no payload may go missing without a
lost notice.

**Credit limit of 64 after a restart** (``FIX_CREDIT_FROM_PEER``). B's receive
buffer holds an entry that its host has not taken, which survives the restart
as specified. After ``rst_n`` A starts with ``credit_limit`` at 64, while B's
real room is 63. B's credit field is then behind A's limit and is ignored,
and A fills the buffer past its end. Rule: ``rst_n`` and a restart for the
peer set ``credit_limit`` to ``next_new`` (zero). The first credit field from
the peer sets it. The peer's restart handshakes carry one, so nothing waits
for it.
Bench test: the bench peer holds receive entries over a restart and
advertises the true room. The adapter must send no first-time flit beyond it.

**Credit taken from old flits while down** (``FIX_DOWN_IGNORES_FIELDS``).
With the previous rule in place, A, while down, still takes the credit field
of a flit that B sent before it restarted. That field counts in B's old
numbering, so it is ahead of A's zero. B's fresh credit is then behind it and
ignored, and B's buffer overflows again. Rule: a down adapter ignores the
``ack``, ``credit`` and ``nak`` fields of every flit. The flit whose
``restart_ack`` brings it up is applied once it is up.
Bench test: after ``rst_n`` of the adapter, the bench peer first sends
handshakes with large old credit fields and then answers the restart with a
small credit. The adapter must keep to the small one.

**Split scrub read logged** (``FIX_WINDOW_FROM_CHOICE``). The scrubber picks
slot 0, which is not being built. The serializer takes the bank for one
cycle, and in that cycle the transmitter starts slot 0. Its write of row 0 is
granted ahead of the scrub read, outside the discard window, which opened
only at the first scrub read. The scrubber reads the new row 0 and the old
row 1 while the encoder finishes row 1. The verdict is uncorrectable and
arrives before the second transmit write, so slot 0 is logged although no bit
was wrong. At the design's latencies the second write comes about 10 cycles
after the first and the verdict at least 40 cycles after the read, so the
write would cancel the verdict. The specification bounds neither, so the rule
must not depend on them. Rule: the window opens in the cycle in which the
scrubber picks the slot, and the scrubber picks only a slot that is not
being built.
Bench test: in the replay controller's unit bench, start a build of the slot
that the scrubber has just picked, with a serializer read in that cycle and
the encoder's second row held back. The error log must stay empty.
