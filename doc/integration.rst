Integration notes
=================

These notes are for the team that puts Orizaba-D2D into a multi-chip
module. The pins, packets and registers are in :doc:`interface`, and the die,
pad ring and supplies in :doc:`physical`.

Board and module
----------------

* The core runs from ``core_clk`` at 133.3 MHz (7.5 ns). The two transmit
  clocks are forwarded at half that rate, and each receive clock must come
  with its data from the peer or the host, at no more than 66.7 MHz.
* Every output drives up to 10 pF through a 16 mA pad. Inputs are timed for
  a 3.5 ns transition (10 to 90%).
* Input data must be valid from 6.0 ns (link) or 7.5 ns (host) after the
  rising edge of its receive clock until the next rising edge. Outputs change
  after the rising edge of their forwarded clock and hold until the next one,
  within the same budgets.
* The ten core supply pads feed the core. Each side has at least one pair,
  and all of them should be bonded, since the grid's IR budget counts on all
  ten.

Bring-up
--------

#. Hold ``rst_n`` low with ``core_clk`` running and ``test_mode``,
   ``scan_en`` and ``bist_mode`` low.
#. Release ``rst_n``. The adapter sends handshakes with ``restart_req`` on
   the link and, once its host receive path is out of reset, a credit
   restart packet to the host.
#. The host sends nothing before that packet. It then sends data packets
   against the credits it holds, and configuration packets at any time.
#. The link comes up when the peer answers the restart, after at least four
   restart requests (512 core cycles). ``STATUS[0]`` shows it.

A peer that is reset alone asks for a restart, and the adapter restarts its
state for it. Flits that were built and not acknowledged are discarded and
counted in ``LOST``, and flits already accepted for the host are still
delivered.

Error handling
--------------

The ``alarm`` pin is the OR of ``ALARM``. Software reads ``ALARM``,
``LOG_HEAD`` and the counters, pops the log with ``LOG_POP`` and clears
``ALARM`` by writing ones. A lost-flit notice on the host port means a flit
was lost at the peer's replay buffer and its payload is gone. ``INJECT``
stores an upset in the next built flit, so the scrubber and the replay path
can be checked in the field.

Test
----

* ``bist``: hold ``bist_mode`` high through and after ``rst_n``. After about
  2,600 core cycles ``bist_done`` rises. ``alarm`` high means a mismatch.
* ``scan``: ``test_mode`` high, ``scan_en`` high to shift at up to 20 MHz,
  16 chains from ``link_rx_data`` and ``host_rx_data`` to ``link_tx_data``
  and ``host_tx_data``. The forwarded clock outputs stay low.
