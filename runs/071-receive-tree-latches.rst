Runs 071 to 075: the receive clock trees built without the far lockup latches
=============================================================================

Run 069 left main's layout failing the sign-off on the host receive clock
tree (``runs/067-host-credit-placement.rst``). Its database was read again
first: the tree stage's log gives the host receive tree's original sink
region as (382, 380)-(1309, 1677) um, for 185 sinks, while the capture
registers lie in (370, 1262)-(536, 1690) um. Listing the sinks of
``u_core.host_rx_clock`` on the scan stage's database outside that cluster
gave seven lockup latches, ``scan_lockup_8_0`` to ``scan_lockup_14_0``, each
beside the core flop that it feeds, as far off as (1308, 378) um. The tree
builder placed its root buffer at (846, 975) um, near the middle of that
region south of receive bank 1, and the host test clock mux
(``u_host_rx_clock_mux.u_mux``), at (373, 1263) um on the scan stage's
database, stood at (984, 971) um beside the root on the clock tree stage's;
the average sink had 1,376 um of clock wire. The tree stage moved those latches beside their launching flops
only after the tree. The link receive tree had the same fault (sink region
from x = 1111 um, 1,102 um of average sink wire, its mux moved from
(2043, 469) to (1414, 934) um).

Commit 5dd48f3 moves every lockup latch launched from a receive domain
beside its launching flop, with its reset tie cell, before the tree is
built, and keeps the leaf step after it. It also bounds the ``synchold``
move: no first stage joins a net that already has eight loads.

Run 071
-------

A clone of 5dd48f3 with a copy of run 069's build folder ran ``make gds
NUM_THREADS=8`` from 05:43 on 2026-12-25: the clock tree stage and every
stage after it ran (to the GDS at 06:58).

* Clock tree stage: 16 receive latches moved before the tree. The host
  receive tree's sink region became (373, 1268)-(528, 1680) um; its root and
  mux stand at (450, 1474) and (451, 1470) um, the average sink has 202 um of
  clock wire, and the tree is three buffers deep, with eight branches under
  the root. The link receive tree's average sink wire went from 1,102 to
  119 um, its mux to (1922, 408) um. The host port registers' clocks arrive
  1.112 to 1.147 ns after the pad at the slow corner (run 067: latest
  2.358 ns), the link's 1.152 ns at the latest (run 067: 1.794 ns). The
  receive muxes' core-clock taps run 462 um (host) and 591 um (link) from
  their second-level buffers. Setup +0.266 ns at the slow corner, hold
  +0.050 ns.
* Global routes without overflow (0 and 0).
* Routed database before the ECO rounds: setup +0.117 ns at the slow corner
  (transmitter ``build_header[22]``); hold -0.526 ns at the slow corner and
  -0.328 ns at the fast corner, at receive bank 1's ``A_BIST_DIN`` and
  ``A_BIST_ADDR`` pins and the scrub capture registers. The host beat FIFO's
  read-pointer synchronizer met hold, +0.16 ns at the fast corner (run 067:
  -0.273 ns).
* ECO rounds: round 1 one clock-leaf repeater, 13 SRAM nets planned, two
  clock pins delayed, setup +0.202 ns, 74 hold buffers; round 2 three hold
  buffers; round 3 (fast) entered at -0.089 ns, ``synchold`` moved nothing
  and put no chain, 171 hold buffers; round 4 (scan, fast) entered at
  +0.034 ns, 8 hold buffers; round 5 entered at +0.179 ns, one cell sized
  up, +0.231 ns. 0 detailed route violations after each round.
* Final stage (flow extraction): setup +0.233 ns and hold +0.231 ns at the
  slow corner, hold +0.072 ns at the fast corner.

Sign-off of run 071 (``signoff run signoff/orizaba.toml -j 8 --record
--out build/signoff/orizaba``, 07:01 to 07:44): ``SIGNOFF FAIL``, 27
passed, failed ``electrical``, open ``routing`` (the ``tool:`` row). The
``clocks`` check passed 33 of 33: host receive port skew 0.108 ns and link
0.183 ns (at most 0.5), scan-mode port skew 0.618 ns (at most 1.5; run 069:
1.561 ns), clock slew 60.3 ps (at most 150; run 069: 147.6 ps). Slack 60 of
60 (setup +0.232611 ns, hold +0.071575 ns), DRC without waiver (0), LVS 24
of 24, IR drop 0.601%, power 111.46 mW and the goals passed. The failure::

    fanout/MODE/CORNER (9 items): clkbuf_0_u_core.link_rx_clock/X 16 (at most 8)

The link receive tree's sinks now lie in 240 x 90 um, and the tree builder,
which buffers levels only every 200 um, gave its root all 16 branches. The
tree stage's own electrical report showed it too, and was not read before
the routes. ``runs/signoff.csv`` as recorded by run 071 was not kept.

Run 072
-------

Commit 79b1a68 splits any tree driver with more than eight loads into the
fewest groups of eight or less, each behind a buffer of the driver's cell
at the group's centre. A clone of it with a copy of run 071's build folder
ran ``make gds NUM_THREADS=8`` from 07:22: the clock tree stage split the
link receive root over two ``sg13g2_buf_16``, and its electrical report had
no fanout item (setup +0.266 ns, hold +0.050 ns, link port registers at
1.169 ns at the latest). Global routes had no overflow, and routing ended at
07:36. The first ECO round then stopped with ``STA-2201``: the output port
``alarm`` was under the setup margin, and the skew step asked for the cell
type of the two instances that the timer gives for it. Commit 1334935 makes
the skew and synchronizer steps pass by any end point that is not one cell.
Since ``skew.tcl`` is an input of the clock tree and global route stages,
they ran again from 07:57.

* Clock tree and global route stages as at 07:22; the global route
  stage's database came out byte for byte the same, so the stamps kept the
  routes of 07:36.
* Routed database before the ECO rounds: setup +0.089 ns at the slow corner
  (the output port ``alarm``); hold -0.318 ns at the slow corner and
  -0.232 ns at the fast corner, again at receive bank 1's BIST pins and the
  scrub capture registers.
* ECO rounds: round 1 two clock pins delayed, 49 hold buffers; round 2 two;
  round 3 (fast) 14, ``synchold`` moved nothing and put no chain; round 4
  (scan, fast) 5; round 5 (slow corner) ran last. 0 detailed route
  violations after each round.
* Final stage (flow extraction): setup +0.213 ns, hold +0.203 ns at the slow
  corner and +0.071 ns at the fast corner. GDS at 08:40.

Its sign-off started at 08:42 and was cut off when the machine was shut
down; the build folder went with it, so run 072 has no sign-off.

Run 073
-------

A clean clone of 1334935 with an empty build folder ran ``make gds
NUM_THREADS=8`` from 08:58 on 2026-12-25, every stage from synthesis on.
Placement met setup with +0.218 ns, as in run 067, and the clock tree stage
split the link receive root over two ``sg13g2_buf_16`` as in run 072 (setup
+0.265 ns, hold +0.044 ns). Global routes had no overflow, routing ended with
0 violations and 0 antenna violations, and the routed database before the
ECO rounds read as run 072's: setup +0.089 ns, hold -0.318 ns at the slow
corner and -0.232 ns at the fast corner.

* ECO rounds, from 10:17: round 1 planned 9 repeaters on SRAM nets, put 49
  hold buffers and 15 antenna diodes; round 2 entered at +0.205 ns setup and
  +0.052 ns hold and put 2 hold buffers; round 3 (fast) entered at
  -0.093 ns of hold, sized up nothing, ``synchold`` moved nothing and put no
  chain, 14 hold buffers and 4 diodes; round 4 (scan, fast) 5 hold buffers and
  2 diodes; round 5 (slow corner, setup and hold) entered at +0.213 ns and
  +0.203 ns. 0 detailed route violations after each round.
* Final stage (flow extraction): setup +0.213 ns, hold +0.203 ns at the slow
  corner and +0.071 ns at the fast corner, as in run 072. GDS at 11:43.

Its sign-off (``signoff run signoff/orizaba.toml -j 8 --record --out
build/signoff/orizaba``) started at 11:44. Before the machine was shut down
at about 12:20, with DRC still running, it had reported: clocks 33 of 33,
slack 60 of 60, LVS 24 of 24, IR drop, power, gate-level simulation,
equivalence, crossings, the bench and mutants passing, and ``electrical``
failing 3 of 28 items::

    slew/MODE/slow (func, scan, bist): u_core.u_replay_bank1.u_sram/A_DIN[59]
        0.6051 ns (at most 0.5952)

Its driver, ``place15635``, an ``sg13g2_buf_2`` placed by the placement's
repair at (1433.76, 737.10) um, drives a net routed to the SRAM's pin near
(420, 610) um. The slow-corner slew was last repaired in round 1; rounds 3
and 4 add buffers and wires with only the fast corner loaded, and round 5
repaired setup and hold alone, so no round judged that slew after the fast
rounds. No verdict was reached, and the build folder was lost.

Commit 44074a7 makes the last round at the slow corner size up drivers
before its setup and hold repair (``func:slow:sizeup+setup+hold``).

Run 074
-------

A clone of 44074a7 with a copy of run 073's build folder ran ``make gds
NUM_THREADS=8`` from about 12:01. Rounds 1 to 4 kept run 073's results,
since their inputs had not changed; round 5 sized up ``wire20553``,
``wire20554`` and ``place15635`` (``sg13g2_buf_2`` to ``sg13g2_buf_4``).
Final stage (flow extraction): setup +0.214 ns, hold +0.203 ns at the slow
corner and +0.071 ns at the fast corner; the slow electrical report no
longer lists ``A_DIN[59]``. GDS at 12:10. The machine was shut down before
its sign-off started, and the build folder was lost.

Run 075
-------

A clean clone of 44074a7 with an empty build folder ran ``make gds
NUM_THREADS=8`` from 12:50 on 2026-12-25, every stage from synthesis on, to
the GDS at 14:22 (make ended at 14:29).

* Placement met setup with +0.218 ns; the clock tree stage ended at
  +0.265 ns setup and +0.044 ns hold at the slow corner; global routes had
  no overflow; routing ended with 0 violations and 0 antenna violations.
* Routed database before the ECO rounds (route-timing stage): setup
  +0.089 ns (functional and scan) and +0.130 ns (BIST) at the slow corner,
  hold -0.318 ns at the slow corner and -0.232 ns at the fast corner, as in
  runs 072 and 073.
* ECO rounds, as in runs 073 and 074: round 2 entered at +0.205 ns and
  +0.052 ns and put 2 hold buffers; round 3 (fast) entered at -0.093 ns of
  hold, moved two clock buffers off over-budget rail sections, sized up
  nothing, and put 14 hold buffers and 4 diodes; round 4 (scan, fast)
  entered at -0.030 ns and put 5 hold buffers and 2 diodes; round 5 sized up
  ``wire20553``, ``wire20554`` and ``place15635`` and entered its setup and
  hold repair at +0.213 ns and +0.203 ns. 0 detailed route violations after
  each round.
* Final stage (flow extraction): setup +0.214 ns and hold +0.203 ns at the
  slow corner, hold +0.071 ns at the fast corner.

Its sign-off, ``signoff run signoff/orizaba.toml -j 8 --record --out
build/signoff/orizaba`` from 14:29 to 15:16 (DRC 2,856 s)::

    SIGNOFF OPEN orizaba (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

``runs/075-signoff-excerpt.txt`` holds its output. Electrical passed 28 of
28, clocks 33 of 33 (port skew 0.179 ns at the most, link receive at the
slow corner; scan mode 0.649 ns against 1.5; clock slew 60.7 ps), slack 60
of 60:

====== ====== ============ ===========
mode   corner setup (ns)   hold (ns)
====== ====== ============ ===========
func   slow   +0.21425     +0.202909
func   typ    +1.51348     +0.131931
func   fast   +1.559644    +0.071085
scan   slow   +0.403316    +0.202993
scan   typ    +3.170165    +0.131884
scan   fast   +4.54315     +0.071079
bist   slow   +0.21425     +0.202909
bist   typ    +1.51348     +0.131931
bist   fast   +1.559644    +0.071085
====== ====== ============ ===========

DRC passed without waiver (863 rules and density), LVS 24 of 24 (143,701
instances, 56,181 nets), IR drop VSS 0.580% and VDD 0.502%, power 111.44 mW,
mutants 26 of 30 and 17 of 20 in control, coverage 99.2% of lines and 97.4%
of branches, and the goals 4 of 4 (die 2420 x 2420 um). The routing check
stays open on the ``tool:`` row alone (47 bond pads on TopMetal2, as in
every run since 028). ``record`` does not apply to a run that records: the
run wrote its 20 figures to ``runs/signoff.csv``, replacing release 1.1's
from run 055 (setup +0.2143 ns for +0.2986, hold +0.0711 ns for +0.0762,
power 111.44 mW for 110.95, 940,832 um2 of cells for 926,133, 47,349
synthesized cells for 47,230).

``make own-checks SIGNOFF_OUT=build/signoff/orizaba NUM_THREADS=4``, from
15:10 to 15:22, passed all ten: electromigration 0.757 of its limit,
utilization 52.1% over the L (59.8% with the final 55,944 cells), voted
copies 68.0 um apart, decoder latency 24 cycles, the final netlist's scan
shift (16 chains of 409 to 422), BIST (2,571 cycles), reset and capture
simulations, scan capture timing (hold +0.071 ns at the fast corner), and
no signal wire or via above Metal5 (834,108 segments).

Run 077
-------

``signoff run signoff/orizaba.toml -j 8 --out build/signoff/orizaba-compare``
on run 075's build folder, with the figures that run 075 had recorded, from
15:17 to 16:04::

    SIGNOFF OPEN orizaba (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Every check passed as in run 075, and ``record`` passed 22 of 22. Its last
lines are at the end of ``runs/075-signoff-excerpt.txt``.

Not run: a second placement of main's layout, and ``make views`` on run 075.
