Decoder width 16
================

The decoder width is the size lever. At the first synthesis the chip had
39,067 logic cells at width 32. We synthesized it again at width 16 with the
same script and compared:

======== ============= ================ ==================== ==================
width    logic cells   cell area        decoder latency      scrub pass, full
                       (synthesis)      (unit bench)         load (bench)
======== ============= ================ ==================== ==================
32       39,067        718,710 um2      24 cycles            2,369 cycles
16       37,137        684,288 um2      40 cycles            5,474 cycles
======== ============= ================ ==================== ==================

Width 16 is nearer the 31,000 estimate, so the chip is built at 16. Both are
well above the estimate. The scrub limit scales to 3,000 x 32 / 16 = 6,000
cycles, which the pass of 5,474 cycles meets. The locked goal
``bench_scrub_pass_cycles`` still reads 3,000, the figure for width 32, so it
stands in ``signoff/pending`` until the locked limits follow the width.

After global placement at width 16 (ideal clocks, slow corner)::

    worst slack max -0.115
    tns max -0.365
    worst slack min -0.784
    tns min -204.706

The worst setup paths, from ``build/orizaba/place/setup_paths.rpt``:

========================================== ======================================= ========
startpoint                                 endpoint                                slack
========================================== ======================================= ========
``u_link_rx.read_pointer[2]``              ``u_link.decoder_in_word[15]``          -0.115
``u_link.u_control.u_lane0/copy[36]``      ``u_host.granted[7]``                   -0.074
``u_link.u_control.u_lane0/copy[36]``      ``u_host.granted[6]``                   -0.050
``u_bist.expect_stage2``                   ``bist_fail``                           -0.046
``u_link_rx.read_pointer[2]``              ``u_link.decoder_in_word[12]``          -0.023
``u_link.slot_cycle[4]``                   ``u_link.u_tx.shift[162]``              -0.020
``link_beat_phase``                        ``payload_data[162]``                   -0.011
========================================== ======================================= ========

The worst path is the receive word FIFO's read select: the read pointer drives
the 24-entry select through a chain of eight ``sg13g2_buf_1`` fanout buffers
(3.9 ns of the 7.15 ns arrival). The placement stage's repair builds that tree
from the smallest buffer. This is left to the timing repair after the clock
tree, which resizes the tree. The second path runs from a voted lane copy
through the build-place arithmetic into the host credit grant.
