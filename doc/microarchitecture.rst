Orizaba-D2D microarchitecture
=============================

This note fixes the module hierarchy, the interfaces between the units and
the pipelines that set their timing. Every module is in ``rtl/`` in a file of
its own name. All signals are in the ``core_clk`` domain unless a clock is
named.

Hierarchy
---------

::

    orizaba_chip                 pads: 47 signal, 10 core supply, 6 pad-ring supply
      orizaba_core
        u_clocks  clock_reset_unit      clock muxes, dividers, reset synchronizers
        u_link_rx link_receiver         link capture, Gray FIFO, word assembly, word FIFO
        u_host    host_port             host capture, parser, registers, credits,
                                        receive banks' arbiter, host serializer
        u_link    link_layer            transmitter, replay_controller, bch_decoder
          u_tx      transmitter         flit builder, flit_encoder, link serializer
          u_control replay_controller   voted state, replay banks, scrub, receive protocol
            u_lane0..2 protocol_state_lane
          u_decoder bch_decoder
        u_bist    memory_bist
        u_replay_bank0..3  sram_256x64
        u_receive_bank0..1 sram_256x64
        u_scan_out0..15    scan_out_mux

Wrappers
--------

============================ =========================================================
module                       contents
============================ =========================================================
``sram_256x64``              one ``RM_IHPSG13_1P_256x64_c2_bm_bist``, its output register
                             (the pin register), ``A_CLK`` and ``A_BIST_CLK`` on one net,
                             ``A_DLY`` tied to 1, byte masks all ones
``synchronizer``             two-flop synchronizer, asynchronous reset
``reset_synchronizer``       asynchronous assertion, two-flop release
``clock_mux``                ``sg13g2_mux2_1`` instance used on a clock
``clock_divider``            toggle flop and its ``phase`` output
``scan_out_mux``             ``sg13g2_mux2_1`` instance on a transmit data pin
============================ =========================================================

``sram_256x64`` ports:

===================== ===== ===================================================
port                  dir   use
===================== ===== ===================================================
``clk``               in    core clock, to ``A_CLK`` and ``A_BIST_CLK``
``rst_n``             in    reset of the pin register
``func_enable``       in    an access this cycle
``func_write``        in    write (1) or read (0)
``func_address[7:0]`` in    row
``func_data[63:0]``   in    write data
``bist_enable``       in    the BIST port owns the macro (``A_BIST_EN``)
``bist_access``       in    BIST access this cycle
``bist_write``        in    BIST write (1) or read (0)
``bist_address[7:0]`` in    BIST row
``bist_data[63:0]``   in    BIST write data
``data_out[63:0]``    out   the pin register
===================== ===== ===================================================

The macro samples its inputs at the rising edge that ends cycle ``c`` and
drives ``A_DOUT`` about 5.2 ns later at the slow corner. The pin register
samples it at the next edge, so read data is in ``data_out`` during cycle
``c + 2``. Only about 1.6 ns remain after the macro, so nothing but the pin
register may sit on ``A_DOUT``. Callers drive the macro's inputs from flops.

Clocks and resets
-----------------

``clock_reset_unit`` ports:

========================= ===== ================================================
port                      dir   use
========================= ===== ================================================
``core_clk``              in    from the pad
``rst_n``                 in    from the pad
``test_mode``             in    from the pad
``bist_mode``             in    from the pad
``link_rx_clk``           in    from the pad
``host_rx_clk``           in    from the pad
``soft_reset_link``       in    one-cycle request from ``SOFT_RESET[0]``
``soft_reset_host``       in    one-cycle request from ``SOFT_RESET[1]``
``core_rst_n``            out   core domain reset (BIST, registers, pin registers)
``function_rst_n``        out   ``core_rst_n``, also held in ``bist`` mode
``link_rx_clock``         out   capture clock (``core_clk`` in ``scan``)
``link_rx_rst_n``         out   capture domain reset, in the ``link_rx_clock`` domain
``link_rx_core_rst_n``    out   core side of the link crossing, held during a soft reset
``link_rx_ready``         out   the link receive path is out of reset
``host_rx_clock``         out   as for the link
``host_rx_rst_n``         out
``host_rx_core_rst_n``    out
``host_rx_ready``         out
``link_tx_clock``         out   divided clock for the link port registers
``link_beat_phase``       out   high in the core cycle that ends with a fall of ``link_tx_clock``
``link_tx_clk_out``       out   to the ``link_tx_clk`` pad, low in ``scan``
``host_tx_clock``         out   as for the link
``host_beat_phase``       out
``host_tx_clk_out``       out
========================= ===== ================================================

A soft reset request holds the core side of that crossing in reset for 16
core cycles and asserts the capture domain's reset asynchronously; the
capture domain leaves reset through its own two-flop synchronizer. The
``*_ready`` output rises once both sides are out of reset (the capture side's
release synchronized back to the core), and falls with the request. In
``test_mode`` every clock is ``core_clk`` and every reset is ``rst_n``
directly.

Logic that feeds a divided-clock port register changes only at the end of a
core cycle in which the beat phase is high, so the register sees a full core
period of setup and hold. The timer sees an ordinary 7.5 ns path.

Link receiver
-------------

``link_receiver #(WIDTH)``: ``link_rx_clock``, ``link_rx_rst_n``,
``link_rx_frame``, ``link_rx_data[7:0]`` in the capture domain; ``clk``,
``rst_n`` (``link_rx_core_rst_n``); ``rx_flit_ready``, ``rx_word[WIDTH-1:0]``
and ``rx_word_pop`` in the core domain.

Beats are captured in port registers on ``link_rx_clock`` and written into
an eight-entry Gray-pointer FIFO of nine bits (byte and frame). The core side
assembles ``WIDTH``-bit words in flit order and writes them into the receive
word FIFO of 24 words. ``rx_flit_ready`` is high while a whole flit
(``512 / WIDTH`` words) is in the FIFO; ``rx_word`` is the word at its head
(first-word fall-through) and ``rx_word_pop`` removes it. Only whole flits
become visible: a frame pulse in mid-flit, or a reset, drops the partial flit
by moving the write pointer back to the flit's start.

BCH decoder
-----------

``bch_decoder #(WIDTH = 32)``:

========================== ===== ===================================================
port                       dir   use
========================== ===== ===================================================
``clk``, ``rst_n``         in
``in_valid``               in    a word this cycle
``in_word[WIDTH-1:0]``     in    word ``w`` is ``flit[WIDTH*w+WIDTH-1:WIDTH*w]``
``in_last``                in    the flit's last word
``in_tag[7:0]``            in    [7] scrub (1) or link (0), [6:0] scrub slot; held for the flit
``out_valid``              out   a corrected word this cycle
``out_word[WIDTH-1:0]``    out   corrected word, in flit order
``out_first``              out   word 0
``out_last``               out   the last word
``out_tag[7:0]``           out   the flit's tag
``out_good``               out   verdict, with ``out_last``
``out_corrected``          out   bits were flipped, with ``out_last``; read only with ``out_good``
========================== ===== ===================================================

Words of one flit come in order. ``in_valid`` may drop between them, and the
first words of two flits are at least ``512 / WIDTH`` cycles apart. The output
of a flit is a burst of ``512 / WIDTH`` consecutive cycles, and the latency
from the ``in_last`` cycle to the ``out_last`` cycle is fixed: 24 cycles at
width 32 and 40 at width 16. The pipeline is: odd syndromes, updated once a word; a
register; four riBM iterations of one cycle each; the Chien search over
``WIDTH`` positions a cycle, whose error flags are XORed into the words as
they leave a delay FIFO; the CRC-24 recheck on the corrected words; an output
register. A riBM iteration is one GF(2^10) multiply and an add in series, the
loop that cannot be pipelined.

``flit_encoder`` (32 bits a cycle, used by the transmitter):

===================== ===== ===================================================
port                  dir   use
===================== ===== ===================================================
``clk``, ``rst_n``    in
``in_valid``          in    a word this cycle
``in_first``          in    word 0; restarts the CRC and the BCH remainder
``in_word[31:0]``     in    words 0 to 13 of the flit, ``flit[447:0]``
``out_valid``         out   one cycle, two cycles after the cycle of word 13
``out_crc[23:0]``     out   ``flit[471:448]``, held until the next ``in_first``
``out_check[39:0]``   out   ``flit[511:472]``, held until the next ``in_first``
===================== ===== ===================================================

Link layer
----------

``link_layer #(WIDTH = 32)`` holds the transmitter, the replay controller
and the decoder. Its ports to the rest of the core:

=============================== ===== ===================================================
port                            dir   use
=============================== ===== ===================================================
``clk``, ``rst_n``              in    ``core_clk``, ``function_rst_n``
``rx_flit_ready``               in    link receiver
``rx_word[WIDTH-1:0]``          in
``rx_word_pop``                 out
``link_rx_ready``               in    from ``clock_reset_unit``
``link_tx_clock``               in    divided clock
``link_beat_phase``             in
``link_tx_data[7:0]``           out   from registers on ``link_tx_clock``
``link_tx_frame``               out   from a register on ``link_tx_clock``
``replay_enable``               out   one access to all four replay banks
``replay_write``                out
``replay_address[7:0]``         out
``replay_data_in[255:0]``       out   bank ``k`` takes ``[64k+63:64k]``
``replay_data_out[255:0]``      in    the four pin registers
``rxbuf_write``                 out   write one receive row this cycle (always taken)
``rxbuf_row[7:0]``              out   ``4 * entry + r``
``rxbuf_data[127:0]``           out   bank 0 takes ``[63:0]``, bank 1 ``[127:64]``
``rxbuf_committed[6:0]``        out   entries committed since reset, mod 128
``rxbuf_freed[6:0]``            in    entries sent to the host since reset, mod 128
``payload_valid``               in    a host payload waits
``payload_data[383:0]``         in    host byte ``k`` at ``[8k+7:8k]``
``payload_take``                out   the payload is taken; ``next_build`` advances
``build_places_free[2:0]``      out   free build places (0 to 4), after the window limit
``scrub_enable``                in    ``CONTROL`` fields
``handshake_period[7:0]``       in
``replay_timeout[7:0]``         in
``link_up``                     out   status
``nak_pending``                 out
``next_send[11:0]``             out
``expected[11:0]``              out
``replay_occupancy[7:0]``       out   ``next_build - acked``
``event_corrected``             out   one-cycle pulses, one count each
``event_uncorrectable``         out
``event_nak_sent``              out
``event_replay``                out
``event_scrub_rewrite``         out
``event_lost``                  out
``alarm_uncorrectable``         out   set ``ALARM[0]``
``alarm_lost``                  out   set ``ALARM[1]``
``log_valid``                   out   error log head
``log_slot[6:0]``               out
``log_count[3:0]``              out
``log_overflow``                out   one-cycle pulse, sets ``ALARM[2]``
``log_pop``                     in
``scrub_pass_done``             out   one-cycle pulse at the end of a pass
``scrub_pass_cycles[15:0]``     out   length of the last complete pass, saturating
``inject_arm``                  in    one-cycle pulse from a write of ``INJECT``
``inject_first[8:0]``           in    held with the pulse
``inject_count[3:0]``           in
=============================== ===== ===================================================

The voted state (``next_build``, ``next_send``, ``next_new``, ``acked``,
``credit_limit``, ``expected``, the up and ``peer_restart_seen`` flags) lives
in three ``protocol_state_lane`` instances, ``u_lane0`` to ``u_lane2``. Each
takes the three copies and the same update requests, votes the copies itself,
computes its next state and registers its own copy. The module carries
``(* keep_hierarchy *)`` so that synthesis keeps three voters and three
next-state blocks, and the floorplan places the three instances at least
20 um apart. The rest of the design reads the voted outputs of ``u_lane0``.

Replay bank accesses are granted one per cycle in the order serializer read,
transmit write, scrub rewrite, scrub read, and issued from flops in the cycle
after the grant. Read data therefore arrives three cycles after the grant.

Host port
---------

``host_port`` holds the host capture domain (port registers on
``host_rx_clock``, a sixteen-entry Gray FIFO of nine bits), the packet parser,
the payload staging register, the registers of :doc:`interface`, the host
credit counter, the receive banks' arbiter and the host serializer with its
port registers on ``host_tx_clock``. Its ports are the mirror of the link
layer's host, receive buffer, control, status and event ports above, plus:

============================ ===== ================================================
port                         dir   use
============================ ===== ================================================
``host_rx_clock``            in    capture clock
``host_rx_rst_n``            in    capture domain reset
``host_rx_core_rst_n``       in    parser and core side of the crossing
``host_rx_ready``            in
``host_rx_frame``            in    pins
``host_rx_data[7:0]``        in
``host_tx_clock``            in    divided clock
``host_beat_phase``          in
``host_tx_frame``            out   from a register on ``host_tx_clock``
``host_tx_data[7:0]``        out   from registers on ``host_tx_clock``
``link_rx_ready``            in    for ``STATUS[2]``
``receive_enable[1:0]``      out   one access per bank, bank ``b`` at bit ``b``
``receive_write[1:0]``       out
``receive_address[15:0]``    out   bank ``b`` at ``[8b+7:8b]``
``receive_data_in[127:0]``   out   bank 0 at ``[63:0]``, bank 1 at ``[127:64]``
``receive_data_out[127:0]``  in    their pin registers
``soft_reset_link``          out   one-cycle requests
``soft_reset_host``          out
``alarm``                    out   OR of ``ALARM``
============================ ===== ================================================

The host credit rule: with ``S`` payloads staged and ``R`` credits
outstanding (granted but not yet used by a data packet), a credit is granted
when ``build_places_free > S + R``. ``S`` counts the packet being assembled,
a complete payload still in the assembly register and the staged one. Grants
pause for three cycles after ``payload_take`` so that ``build_places_free``
has caught up, and are made only while ``host_rx_ready`` is high.

Two payload registers (assembly and staging) serve up to four credits. This
holds because the transmitter takes a staged payload within a few cycles
whenever a build place is free, which is what the credit promised. The
host receive FIFO of sixteen bytes covers the wait.

The host serializer reads the two receive banks in turn and uses their pin
registers as its row buffer, fetching each 64-bit word eight beats before it
is sent.

Memory BIST
-----------

``memory_bist`` runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down
r1 w0; down r0) over the 256 rows of all six macros in parallel, with one set
of BIST port signals to all six (``bist_enable``, ``bist_access``,
``bist_write``, ``bist_address``, ``bist_data``) and their six pin registers
back (``bist_data_out[383:0]``, replay banks 0 to 3 then receive banks 0 and
1). It compares each read two cycles after it is issued, one bank at a time
into a mismatch register of its own, and ORs the six mismatch registers into
``bist_fail`` a cycle later, since one compare over all six banks spans the
SRAM column (3.96 ns over at the slow corner after routing). It runs when
``bist_mode`` is high and its reset is released, and drives ``bist_done`` and
``bist_fail``.

Chip top
--------

``orizaba_chip`` holds one pad cell per pin (``sg13g2_IOPadIn`` for inputs,
``sg13g2_IOPadOut16mA`` for outputs), the supply pads (``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``) and
``orizaba_core``. The core drives ``alarm`` with ``bist_fail`` in ``bist``
mode and with the ``ALARM`` summary otherwise. Each transmit data pin passes
a ``scan_out_mux`` that selects its scan chain's output in ``test_mode``.
Before scan insertion the chain is empty and the mux takes the chain's input
pin directly.
