Design review
=============

The plan was reviewed twice before design work, on the requirements and the
plan alone. Each finding below is a case that fails on the plan as first
written. The fix is what the specification now says, and the last column names
the test or run that covers it. Status is as of the commit that last changed
this table.

First review
------------

===== ========= ================================================ ================================================ ==========================================
case  severity  failing case                                     fix                                              covered by
===== ========= ================================================ ================================================ ==========================================
R1    serious   Flits built as soon as host data arrived wait    Build at most four flits ahead of the            bench ``workload`` (both directions at
                about 62 deep, so their ack and credit fields    serializer, host credits are the free places     full rate meet 128 cycles per slot);
                are 8,000 cycles old, the credit loop exceeds    among those four, and a NAK goes out in a        protocol model (credit loop, NAK)
                64 credits and both ends stall.                  control flit at the next flit boundary.
R2    serious   A transmit write between a scrub's two row       Scrub only complete codewords of written slots   bench ``workload`` (full load, no
                reads joins halves of two codewords, which is    that are not being filled; a transmit write to   errors: empty log, ``alarm`` low);
                then logged as uncorrectable.                    the slot during the scrub cancels the rewrite    replay pipeline model
                                                                 and the log entry.
R3    serious   Transmit port registers on ``core_clk`` miss     Transmit port registers are clocked by the       placed timing of ``link_tx_*`` and
                setup by about 0.7 ns against the 15 ns          divided clock that drives the forwarded-clock    ``host_tx_*`` in ``func`` (first full
                forwarded clock.                                 pad.                                             pass)
R4    serious   A receive soft reset that clears only the        A soft reset covers its whole crossing: both     bench ``reset_link`` and ``reset_host``
                capture side lets the core read stale FIFO       pointers, their synchronizers, and the
                entries, which can look like a config write.     core-side assembly or parser.
R5    serious   A handshake carrying ``next_build`` makes the    Handshakes carry ``next_send``, a voted          protocol model; bench ``workload``
                peer drop a queued flit as a duplicate or NAK    counter advanced by the serializer.              (every payload once and in order)
                good traffic.
R6    serious   Every handshake takes a link slot, so a          The figures count link flit slots, and the       bench ``workload`` figures
                figure counting host data per 128 cycles could   data rate is P/(P+1) for a handshake period P.
                never reach 128.
R7    serious   The 52% utilization is over the L, but the       Utilization over the L is the project's own      floorplan check in CI
                sign-off figure divides by the bounding box.     check; the outline joins the limits at RTL
                                                                 freeze.
R8    minor     The die was given as 2.1 mm, without the         Die rule corrected (core plus ring, south pad    first floorplan run
                320 um pad ring.                                 count, north and east spans beside the notch).
R9    minor     No output pad's Liberty limit reaches 10 pF,     ``sg13g2_IOPadOut16mA`` with its pad pins        sign-off ``electrical`` in every mode
                and a 1.5 ns input transition is faster than     listed as macro pins, and a 3.5 ns input
                a pad can drive.                                 transition at every corner.
R10   minor     March reads launch from ``A_BIST_CLK``, which    Each SRAM wrapper drives ``A_CLK`` and           ``bist`` mode timing with no
                the macro's Liberty does not time.               ``A_BIST_CLK`` from one net.                     unconstrained endpoint
R11   minor     A zero-syndrome flit skipped the CRC, so a       A flit is good only when the CRC matches, in     decoder unit bench (zero-syndrome,
                misframed flit passed with probability 2^-40.    both branches.                                   bad-CRC cases); bench ``errors``
R12   not taken The locked cell figure of 62,000 is twice the    No change: 31,000 is an estimate. The decoder    cell count at the first synthesis,
                31,000 estimate.                                 width is set at the first synthesis to come      in the README
                                                                 nearest 31,000.
R13   moved     The locked limits have no goal for the           The decoder's own unit bench fails above         decoder unit bench in CI
                30-cycle decoder latency.                        30 cycles at width 32.
===== ========= ================================================ ================================================ ==========================================

Second review
-------------

===== ========= ================================================ ================================================ ==========================================
case  severity  failing case                                     fix                                              covered by
===== ========= ================================================ ================================================ ==========================================
N1    serious   A scrub rewrite granted after a transmit write   The discard window runs from the first scrub     replay pipeline model; link layer unit
                to the same row puts the old half back over a    read until the second rewrite row is written,    bench ``rewrite0`` to ``rewrite2``
                new codeword, so the only copy is lost.          and a transmit write granted in the same cycle
                                                                 cancels the rest too.
N2    serious   A replay moves ``next_send`` back, and a build   The build limit counts from ``next_new``, the    protocol model; bench ``workload`` (host
                limit counted from it withdraws places already   highest sequence sent once, so a replay never    sending at full rate through a 32-flit
                promised to the host, whose data is then lost.   withdraws a place.                               replay, every payload once and in order)
N3    serious   An uncorrectable unacknowledged replay entry     The slot is marked lost and a lost flit with     bench ``scrub`` (five injected bits);
                is replayed for ever and the link hangs.         the same sequence replaces it, which the peer    protocol model; link layer unit bench
                                                                 accepts and reports. With scrubbing disabled a   ``scrub_off``
                                                                 replay time-out has the slot read.
N4    serious   A handshake cannot tell a reset peer from one    A restart request and answer; only a restart     bench ``reset_chip`` and ``restart``;
                that is replaying, so either payloads are        moves ``expected``, once per peer reset, and an  protocol model (one-sided and double
                dropped as duplicates or replays are delivered   ordinary handshake never does. Model checking    resets)
                twice.                                           added four rules (see the specification).
N5    serious   A host receive soft reset loses spent credits    ``SOFT_RESET`` is self-clearing, the reset       bench ``reset_host``
                for good, and a level reset bit could never be   cancels every outstanding credit, and a credit
                cleared through the parser it holds in reset.    restart packet gives the host an absolute
                                                                 count.
N6    serious   One voter shared by the three copies writes a    Each copy has its own voter and next-state       voter fault test; netlist check for
                transient into all of them, and synthesis may    logic in a kept module, placed apart.            three lanes; placement spacing check
                merge three identical voters into one.
===== ========= ================================================ ================================================ ==========================================
