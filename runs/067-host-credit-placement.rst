Runs 067 and 068: the host credit registers placed by the floorplan
=====================================================================

Run 067 took a clone of commit 7b04ee1 with the floorplan change that was
then committed as e7a5aba (the host credit counter's 13 registers fixed
beside the grant compare until global placement has placed the logic round
them), with
run 065's synthesized netlist, whose inputs are unchanged, and ran
``make place NUM_THREADS=8`` and then ``make gds NUM_THREADS=8`` from 00:04
on 2026-12-25. Run 068 is the same clone and build folder after two ECO
changes (a fifth round, and up to three synchronizer chains a round), which
reran the ECO rounds on run 067's routed database from 01:29.

First try: a region
-------------------

The first floorplan bound the 13 registers to an inclusive region of
60.48 x 60.48 um at (1409.28, 1171.80) um. Global placement's nesterov
overflow for that region stayed at 0.1516 through its iterations, and its
first timing-driven repair stopped the stage::

    [CRITICAL RSZ-2008] buffering pin u_core.u_link.u_control.u_lane2/_0875_/Y: wire step options empty

The region was dropped, and the registers are fixed instead, four to a row
on every second row from the same corner, and freed after global placement.

Run 067
-------

* Floorplan: die 2420 um, core box 1680.00 x 1678.32 um, the host credit
  registers from (1409.28, 1171.80) um. ``make floorplan-check
  NUM_THREADS=8`` in the same clone passed all 11 items.
* Global placement put the host serializer's ``granted_sent`` registers
  beside the fixed registers (x 1404 to 1426 um); in run 065 they stood at
  x 436 to 588 um.
* Place stage: setup +0.218 ns (run 065: -0.916 ns), led by the
  transmitter's build header and ``build_slot``; the host credit path is not
  among the ten worst endpoints.
* Clock tree stage, functional mode, slow corner: setup +0.244 ns (run 065:
  -0.616 ns); hold -0.083 ns at the fast corner, into the host beat FIFO's
  read-pointer synchronizer.
* Global routes without overflow (0 and 0); 0 detailed route violations.
* Routed database before the ECO rounds (route-timing stage): setup
  +0.300 ns at the slow corner; hold -0.384 ns at the slow corner and
  -0.273 ns at the fast corner, both into ``read_gray_synced[2]`` of that
  synchronizer, whose first and second stages stand under leaves of the
  host receive clock 0.47 ns apart at the fast corner.
* ECO rounds 1 and 2 (functional, slow): setup +0.324 and +0.308 ns; 9 and
  3 hold buffers.
* ECO round 3 (functional, fast): one synchronizer chain on two first-stage
  clock pins, 181 hold buffers. Round 4 (scan, fast): one more chain,
  23 hold buffers.
* After the four rounds (final stage, flow extraction): setup -0.067 ns at
  the slow corner, on ``u_host.u_capture.capture_data[3]`` from
  ``host_rx_data[3]`` through nine ``sg13g2_dlygate4sd3_1``, and -0.06 ns on
  a beat FIFO scan input; hold -0.094 ns at the fast corner into
  ``read_gray_synced[2]``.

Reading
-------

The host receive data pins are the chains' scan inputs, and in the scan
mode ``core_clk`` reaches the capture registers through the host receive
clock mux 1 ns later than ``host_rx_clk`` does in the functional mode (1.913
against 0.920 ns at the fast corner). The fast rounds' hold repair in the
scan mode put the delay cells there, and neither round loads the slow
corner, where the functional input budget (7.5 ns of the 15 ns period) then
missed by 0.067 ns; the scan hold of that path had 0.538 ns to spare. A
fifth round at the slow corner with setup and hold was appended, and on the
four rounds' database its setup repair sized three of those cells up and
read +0.263 ns. It was stopped while it routed, for the second change.

The synchronizer took one chain of two ``sg13g2_buf_2`` (0.085 ns at the
fast corner) in each fast round, which left -0.094 ns. The ``synchold``
step now puts up to three chains in one round, each timed on the extraction
read again, as the ``skew`` step does. Both changes are in the ECO scripts,
so every round ran again (run 068).

Run 068
-------

Commit fb63842 appends a fifth round, ``func:slow:setup+hold``, and lets
the ``synchold`` step put up to three chains in one round. ``make gds
NUM_THREADS=8`` in the same clone reran every round on run 067's routed
database (the rounds' keys hold the ECO scripts), from 01:29 to 02:11.

* Rounds 1 and 2 repeated run 067's (setup +0.324 and +0.308 ns, 9 and 3
  hold buffers).
* Round 3 (functional, fast) entered at -0.263 ns of hold; ``synchold``
  put three chains on each of the two first-stage clock pins of the host
  beat FIFO's read-pointer synchronizer (``stage1[2]`` and ``stage1[4]``),
  and hold repair added 182 buffers.
* Round 4 (scan, fast) entered at -0.361 ns; ``synchold`` put two more
  chains on one of those pins, and hold repair added 26 buffers.
* Round 5 (functional, slow) entered at -0.114 ns of setup, on the host
  receive inputs; setup repair sized three cells up and read +0.215 ns.
* Final stage (flow extraction): setup +0.210 ns at the slow corner, hold
  +0.234 ns at the slow corner and +0.071 ns at the fast corner. A session
  of our own on the final database in the scan mode at the fast corner read
  +0.059 ns of hold.

Sign-off of run 068 (``signoff run signoff/orizaba.toml -j 8 --record
--out build/signoff/orizaba``, 02:16 to 02:54): ``SIGNOFF FAIL``, 27
passed, failed ``clocks``, open ``routing`` (the ``tool:`` row). Slack 60
of 60 with setup +0.210425 ns and hold +0.059206 ns (scan mode, fast
corner); DRC (no waiver), LVS, antennas, electrical, IR drop (0.566%),
power (111.89 mW), equivalence, gate-level simulation,
crossings, bench, coverage and mutants passed, and the goals passed with a
die of 5,856,400 um2. The ``clocks`` check failed three port skew items::

    port_skew/func/slow_1p08V_125C/host_rx_clk: 0.51922 ns (at most 0.5), u_core.u_host.u_capture.u_beat_fifo.u_read_pointer_sync.stage1[4]$_DFF_PN0_/CLK at 2.846, mean 2.327
    port_skew/scan/slow_1p08V_125C/core_clk: 1.6318 ns (at most 1.5), the same pin at 4.729, mean 3.097
    port_skew/bist/slow_1p08V_125C/host_rx_clk: 0.51922 ns (at most 0.5), the same pin

The five chains that met hold across the synchronizer took its first stage
0.519 ns from the mean of the host receive port registers. Its first and
second stages stand 13 um apart, under two leaves. Commit 1b81ac5 makes the
``synchold`` step first move a first stage to its second stage's clock net
when they are on different nets, and chain only what is still short; in a
session on run 068's second-round database, with the third round's fast
extraction, the move alone took hold into ``read_gray_synced[2]`` from
-0.26 to +0.17 ns. ``runs/signoff.csv`` as recorded by run 068 was not kept.

Run 069
-------

A copy of run 067's build folder (every stage to the route, and run 068's
ECO databases, whose keys no longer match) in a clone of commit 1b81ac5 ran
``make gds NUM_THREADS=8`` from 03:04 to 03:47 on 2026-12-25; only the ECO
rounds, the final stage and the GDS ran.

* Rounds 1 and 2 repeated run 067's.
* Round 3 (functional, fast) entered at -0.263 ns of hold. ``synchold``
  moved ``stage1[2]`` from ``clknet_5_12__leaf_u_core.host_rx_clock`` and
  ``stage1[4]`` from ``net17834`` onto their second stages' net
  ``clknet_5_21__leaf_u_core.host_rx_clock``, and put no chain; hold repair
  added one buffer (182 in run 068).
* Round 4 (scan, fast) entered at -0.424 ns, on the first stages' data
  inputs from the core domain, which the scan mode times on one clock
  (``stage1[2]/D``); hold repair took them to +0.066 ns and the step's last
  pass put one delay cell at ``stage1[2]/D``. No first stage moved.
* Round 5 (functional, slow) entered at -0.070 ns of setup on the host
  receive inputs; setup repair sized three cells up and read +0.259 ns.
* 0 detailed route violations after each round.
* Final stage (flow extraction): setup +0.255 ns at the slow corner, hold
  +0.238 ns at the slow corner and +0.067 ns at the fast corner; a session
  of our own in the scan mode at the fast corner read +0.061 ns of hold.

Sign-off of run 069 (``signoff run signoff/orizaba.toml -j 8 --record
--out build/signoff/orizaba``, 03:47 to 04:30): ``SIGNOFF FAIL``, 26
passed, failed ``clocks`` and ``electrical``, open ``routing`` (the
``tool:`` row). Slack 60 of 60 with setup +0.254564 ns and hold
+0.060854 ns; DRC (no waiver, 0 violations), LVS (24 of 24), antennas, IR
drop (0.566%), power (111.85 mW), equivalence, gate-level simulation,
crossings, bench, coverage, mutants and the goals (die 5,856,400 um2)
passed; clock slew 147.6 ps (at most 150). The failures::

    fanout/MODE/CORNER (9 items): clkbuf_5_21__f_u_core.host_rx_clock/X 10 (at most 8)
    port_skew/scan/slow_1p08V_125C/core_clk: 1.5607 ns (at most 1.5), u_core.u_host.u_capture.u_beat_fifo.memory[12][2]$_DFFE_PP_/CLK at 4.656, mean 3.095; 2 of 49 port registers over

The leaf that took the two moved first stages drives ten clock pins. The
scan mode's port skew item is a chain's first register (scan input
``host_rx_data[1]``) under the same late branch of the host receive tree:
``clkbuf_1_1_0`` at (1035, 975) um, ``clkbuf_2_2_0`` at (1006, 1259) um and
``clkbuf_2_2_1`` back at (817, 975) um, for sinks near (500, 1560) um, round
receive bank 1. In run 068 the worst scan item was the chained first stage
(1.632 ns) and three of 49 registers were over.

Our own checks on run 069 (``make own-checks SIGNOFF_OUT=build/signoff/orizaba
NUM_THREADS=4``, 04:28 to 04:37) all passed: electromigration 0.795 of its
limit, utilization 52.1% over the L (59.9% with the final 56,039 cells of
941,940 um2), voted copies 68.0 um apart, decoder latency 24 cycles,
netlist scan shift (16 chains of 409 to 422), memory BIST (2,571 cycles),
four-state reset, netlist capture (52,349 bits), routing layers (0 of
833,282 segments above Metal5) and scan capture timing (hold +0.061 ns at
the fast corner). On run 068 the same checks passed too (electromigration
0.795, scan capture hold +0.059 ns).
``runs/signoff.csv`` as recorded by run 069 was not kept, since the run
failed.

Reading
-------

The host credit placement holds: that path met setup from the place stage
to the final database. What keeps main's layout from closing is the host
receive clock tree's late branch, which the ECO rounds cannot mend by
chains or moves alone without another fault (port skew in run 068, leaf
fanout in run 069). The next step is that branch in the clock tree stage,
judged at the clock tree stage and the route-timing stage, and a fanout
bound in the ``synchold`` move.

Not run
-------

* CI was not run on the commits of runs 067 to 069 one by one. It ran once
  on 7ad7e08, the commit of this record (run 070: ``.ci/run`` in a clean
  clone with an empty HOME, 5:55, all nine steps passing).
* No second placement was run for main's layout.
