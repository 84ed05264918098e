# Orizaba-D2D

Orizaba-D2D is a radiation-tolerant die-to-die link adapter for multi-chip
modules in satellite payload processors, built as a full chip with its pad
ring in IHP SG13G2 at 133.3 MHz. It joins a payload processor die to the
module's link and moves 512-bit flits both ways at one flit per 128 core
cycles. Every flit carries a CRC-24 and the 40 check bits of a shortened
four-error-correcting BCH code over GF(2^10). One shared decoder corrects
received flits and scrubs the replay buffer of four 256x64 SRAMs, whose
go-back-N protocol state is triple-voted. Two more SRAMs hold corrected flits
for the host, and a memory BIST and 16 scan chains test the chip.

<img src="doc/orizaba_layout.png" width="420" alt="Routed chip of run 080, main's layout: SRAMs yellow, standard cells and routing purple, pad ring orange; metal fill hidden">

**Main is ahead of release 1.1, and its layout passes every sign-off check
apart from the `tool:` row, as release 1.1 does; one of our own checks,
`antenna_strict`, fails on one standard-cell net at 200.4 against 200.**
Commit 24772a3 mends three faults of the replay controller (RTL freeze,
below), and the link layer bench tests each. Main's layout puts an antenna
diode beside each SRAM input and beside each gate that an SRAM output drives
(`flow/scripts/sram_diodes.tcl`). OpenROAD's antenna check, which the
sign-off runs, sees neither the metal nor the gates inside the SRAMs, and
measured on the GDS with a driver or diode counted only from the metal that
joins it (our own check `antenna_strict`), run 075's layout broke the rule
at four SRAM input nets, the worst at 261.6 against 200 on Metal4 in receive
bank 1 (run 079, its rebuild). Run 080 laid the chip out with the diodes
(commit 26d89d7, `make gds NUM_THREADS=8` on 2026-12-26 from the global-route
stage on, with run 079's earlier stages, whose inputs are unchanged), and
`antenna_strict` finds no SRAM gate over a limit on it. It fails on one
standard-cell net, an input of `_45894_` at 200.4 against 200 on Metal3,
which OpenROAD's check passes; `signoff/pending` lists it (Open items).
The sign-off of run 080's build with `--record` (run 081, 12:58 to 13:40)
gives `SIGNOFF OPEN orizaba (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record`.
DRC (no waiver), LVS, antennas, electrical, slack 60 of 60 (setup
+0.285 ns at the slow corner, hold +0.070 ns at the fast corner), clocks
(port skew at most 0.176 ns, 0.578 ns in the scan mode; clock slew
62.5 ps), IR drop (VSS 0.596%, VDD 0.503%), power (111.52 mW), equivalence,
gate-level simulation, crossings, the bench, coverage, mutants and the
goals (die 2420 um) pass. Run 081 wrote its figures to `runs/signoff.csv`,
which held run 075's until then, and a second sign-off of the same build
compared them (run 082, 13:40 to 14:20):
`SIGNOFF OPEN orizaba (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults`,
with `record` passing 22 of 22. Our own checks pass but for
`antenna_strict` (electromigration 0.832 of its limit). The open items are
the sign-off's top-layer rule, the `tool:` row in `signoff/pending`, for
which our own check `routing_layers` stands in, and the `antenna_strict`
row; while they stand, the chip is not signed off.
`runs/079-sram-antenna-diodes.rst` gives runs 079 to 082 (run 083 is CI),
`runs/071-receive-tree-latches.rst` runs 071 to 078, and the records before
them the runs before.

**Release 1.1 is the latest release, and it is not signed off.** Its
release commit is 038c936. Run 058, its release run, cloned the repository
at 038c936 into a new folder with an empty build folder and ran
`make signoff NUM_THREADS=8` on 2026-12-24 (from 06:12:58 to 08:11:27, 1 h 58 min). The verdict is
`SIGNOFF OPEN`: 29 checks pass, among them DRC (no waiver), LVS,
antennas, electrical, slack (setup +0.299 ns at the slow corner, hold
+0.076 ns), clocks, IR drop, power, equivalence, gate-level simulation,
crossings, the bench, coverage, mutants, the goals and the comparison with
the recorded figures. Every one of our own checks passes (electromigration
0.772 of its limit). One item stays open, in `signoff/pending`: the
sign-off's top-layer rule, a `tool:` row, for which our own check
`routing_layers` stands in. While that row stands, the chip is not signed
off. The release note is `doc/release.rst`, and the hand-off views are
built by `make views`.

Release 1.1 is release 1.0.1's chip (the same RTL, floorplan outline, pads,
SRAM places and limits) closed by the main flow with margin: its routed
database meets setup and hold before the three ECO rounds, its global routes
have no overflow, and it carries 371 spare cells for metal-only ECOs.

Release 1.0.1 stays buildable: clone the repository, check out 870b154 and
run `make signoff NUM_THREADS=8` with an empty build folder. Its release run,
run 044, did so on 2026-12-23 in 5 h 17 min, with the verdict `SIGNOFF OPEN`
(29 passed, open: routing), byte for byte the chip of run 041, the release
run of 1.0 (`runs/044-release.rst`); its figures are in the last section of
this part.

## Targets and results of release 1.1

| target | aim | result | source |
|---|---|---|---|
| setup, slow corner, functional and BIST modes | +0.150 ns | +0.299 ns (scan mode +0.912 ns) | sign-off, run 058 |
| hold, every mode and corner | +0.050 ns | worst +0.076 ns (fast corner, scan and functional); +0.215 ns slow, +0.131 ns typical | sign-off, run 058 |
| routed database before any ECO round | within 0.150 ns of setup closure, hold met | setup +0.298 ns, hold +0.007 ns in every mode and corner on the flow's extraction; sign-off timing: setup +0.2983 ns, hold +0.0069 ns (slack 60 of 60), with the SRAM BIST net's slew and seven clock pins' slew still open, which the first ECO round fixes | route-timing stage, run 058; sign-off timing on run 055's routed database (run 060) |
| ECO rounds | at most three, each class explained | three: functional slow (SRAM nets, clock slew, sizing, electrical, skew, setup, hold), functional fast (detours, rails, electrical, synchronizer hold, hold), scan fast (hold); `doc/physical.rst`, Routing | `flow.mk`, run 058 |
| global-route overflow | 0, fixed at its cause | 0 in both global routes; the channel's overflow went with a lower Metal3 derating (0.3), not by moving the via stacks (see Open items) | run 058 |
| electromigration, judged with any grid change | under 70% of the DC limit at 1.25 x | 0.772 of that limit (grid unchanged; 0.871 in 1.0.1) | own check, run 058 |
| spare cells | about 1% of the logic cells, clustered, flops stitched | 371 cells in 53 clusters (1.00% of 37,049), 106 ties; 53 spare flops in the chains; listed by cluster in `doc/physical.rst` | gpl and scan stages, run 058 |
| second placement | setup and hold at least 0 in the sign-off's timing, placement differs | placement differs from run 058's (4 threads, density 0.62; at 4 threads alone it is byte for byte the 8-thread one); sign-off timing 8 of 8 pass: setup +0.450 ns, hold +0.027 ns (scan mode, fast corner; +0.071 ns functional), electrical and clocks met | run 059 (`signoff run --only timing`) |
| CI | under 20 minutes | 8:58, 9 of 9 steps, beside two flow runs | run 057, commit d2db6a7 |

| figure | limit | measured | source |
|---|---|---|---|
| transmit and receive flit slots | 128 core cycles | 128 and 128 | sign-off bench and goals, run 058 |
| scrub pass, full load | 6,000 cycles at W = 16 | 5,457 | sign-off bench and goal, run 058 |
| decoder latency | 30 cycles at W = 32 | 24 | own check `decoder_latency`, run 058 |
| logic cells (no buffers, ties, pads, SRAMs) | estimate 31,000; ceiling 62,000 | 37,049 at W = 16 | synthesis, run 058 |
| final cell area (all cells but fill) | | 926,133 um2, 54,997 cells | own check `utilization`, run 058 |
| utilization over the L | 52% | 52.0% of synthesized cells and SRAMs; 59.3% with the final cells | own check `utilization`, run 058 |
| die | at most 5,856,400 um2 | 2420 x 2420 um (5,856,400 um2), L of 2,506,202 um2 | goal `die_area_um2`, run 058 |
| scan chains | 16, by location | 16 chains of 407 to 421 flops with 53 spare flops, 21 lockup latches; shift simulation passes on the final netlist | own check `netlist_scan`, run 058 |
| memory BIST on the final netlist | passes | 2,571 cycles, alarm low | own check `netlist_bist`, run 058 |
| detailed route violations | 0 | 0 after the route and after each ECO route | run 058 |
| RTL line and branch coverage | 90% | 99.2% lines, 97.4% branches | sign-off, run 058 |
| mutants caught | 85% of all, 70% in control | 26 of 30, 17 of 20 | sign-off, run 058 |
| equivalence, gate-level simulation, crossings | pass | 6,576 registers proved equal to the synthesized netlist; every bench test passes on the netlist; 0 unlisted crossings | sign-off, run 058 |
| power at the peak workload | | 110.95 mW over the peak window, typical corner (115.9 mW in 1.0.1) | sign-off, run 058 |
| static IR drop per core rail | 1.6% | VSS 0.603%, VDD 0.524%, fed from the ten core pads | sign-off, run 058 |
| LVS, DRC, antennas | clean, no waiver | clean (24 of 24 LVS items; 863 KLayout rules and density) | sign-off, run 058 |
| clock slew and port skew | 150 ps at the typical corner; 0.5 ns | 83.7 ps; met in every mode and corner | sign-off, run 058 |

Runs are listed in `runs/runs.csv`, with a record of each in `runs/`;
release 1.1's sign-off figures, in `runs/signoff.csv` at its release commit,
were recorded from run 055, the build
of commit d2db6a7 (`runs/055-recording-run.rst`), whose every stage database
run 058 rebuilt byte for byte (`runs/058-release.rst`).

## Results of release 1.0.1

| target | limit | measured | source |
|---|---|---|---|
| transmit flit slot | 128 core cycles | 128 | sign-off bench, run 041 |
| receive flit slot | 128 core cycles | 128 | sign-off bench, run 041 |
| scrub pass, full load | 3,000 x 32 / W, so 6,000 at W = 16 | 5,457 | sign-off bench and goal, run 041 |
| decoder latency, last word in to last word out | 30 cycles at W = 32 | 24 at W = 32, 40 at W = 16 | own check `decoder_latency` (width 32), run 041; decoder unit bench (width 16), `make decoder-bench` at commit eb222bd |
| logic cells (no buffers, ties, pads, SRAMs) | estimate 31,000; ceiling 62,000 | 37,049 at W = 16 | synthesis, run 041 |
| cell area at freeze (synthesized, scan flops) | | 745,325 um2 (RTL of 0a55062) | own check `utilization`, run 041 |
| final cell area (all cells but fill) | | 938,308 um2, 57,831 cells | own check `utilization`, run 041 |
| SRAM area | | 559,083 um2 (six 784.48 x 118.78 um) | own check `utilization`, run 041 |
| utilization over the L | 52% | 52.0% of synthesized cells and SRAMs; 59.7% with the final cells | own check `utilization`, run 041 |
| core (L), die | die area at most 5,856,400 um2 | L of 2,506,202 um2 in a 1680.00 x 1678.32 um box, notch 560.2 x 559.4 um; die 2420 x 2420 um | own check `utilization` and goal `die_area_um2`, run 041 |
| setup at 7.5 ns, slow corner | WNS >= 0 | +0.046 ns; recovery met | sign-off, run 041 |
| hold, every corner | WNS >= 0 | met in every mode and corner, worst +0.051 ns | sign-off, run 041 |
| scan chains | 16, by location | 16 chains of 405 to 416 flops, 18 lockup latches, each synchronizer's first stage followed by its second; shift simulation passes on the final netlist | own check `netlist_scan`, run 041 |
| memory BIST on the final netlist | passes | 2,571 cycles, alarm low | own check `netlist_bist`, run 041 |
| RTL line and branch coverage | 90% | 99.2% lines, 97.4% branches | sign-off, run 041 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | sign-off, run 041 |
| detailed route violations | 0 | 0 after the route and after each of the eleven ECO routes | run 041 |
| power at the peak workload | | 115.9 mW over the peak window (116.3 mW over the throughput window), typical corner | sign-off, run 041 |
| static IR drop per core rail | 1.6% at the workload (2% at 1.25 x) | VSS 0.61%, VDD 0.59% (0.77% and 0.74% at 1.25 x), fed from the ten core pads | sign-off, run 041 |
| electromigration | 70% of the DC limit at 125 C, 1.25 x current | worst 0.871, no segment or via over | own check, run 041 |
| LVS | clean | clean (24 of 24 items) | sign-off, run 041 |
| DRC | clean, no waiver | clean: 863 KLayout rules and the density deck | sign-off, run 041 |
| antennas | clean | clean | sign-off, run 041 |
| clock port skew and clock slew | 0.5 ns, 1.5 ns in scan; 150 ps at the typical corner | met in every mode and corner | sign-off, run 041 |

Runs are listed in `runs/runs.csv`, with a record of each in `runs/`;
release 1.0.1's sign-off figures are in `runs/signoff.csv` at its release
commit.

## How the flow of release 1.1 differs from 1.0.1

Each change was judged in a run (`doc/physical.rst` gives them in full):

* Estimates take the sign-off's corner scaling of capacitance, repair may not
  use `sg13g2_buf_1`, setup is repaired on every failing endpoint at
  placement, and global placement is timing-driven (runs 045 to 047).
* The clock tree stage moves clock buffers off over-budget Metal1 rail
  sections and delays registers left under the setup margin, and the
  global-route stage delays such registers again on the global routes.
* No antenna diodes at the SRAMs, and Metal3 derated 0.3 instead of 0.5 in
  global routing, which removed the overflow in the channel between replay
  banks 2 and 3 (run 048).
* The global-route stage repairs hold with 0.3 ns more at the SRAM clock
  pins, whose routed clocks arrive later than the estimates say, and repairs
  the scan mode's hold too (run 054).
* The routed database is timed in every mode and corner before the ECO
  rounds (`make route-timing`), and three ECO rounds replace eleven. Their
  electrical repair runs with the antenna diodes off their nets, which the
  resizer counted as loads; they put repeaters on slow leaf clock nets
  (`clockslew`), give a synchronizer's first stage a later clock where hold
  into its second stage is short (`synchold`), and end each hold step with a
  delay cell at any pin that hold repair leaves under the margin (runs 054
  and 056).
* 53 clusters of spare cells, 371 cells, after global placement, with the
  spare flops in the chains.

## How the flow of main differs from release 1.1

* The floorplan holds the die at the specification's 2420 um: cells added
  since the freeze raise the utilization over the freeze's L (52.1%) rather
  than the die (run 063's 2421 um die failed the die area goal).
* The floorplan places the host credit counter's 13 registers beside the
  grant compare and fixes them until global placement has placed the logic
  round them. Left to the placer, `u_host.granted[2..7]` went 950 um from
  the grant, beside the host serializer, and the place stage missed setup
  by 0.39 to 0.92 ns (runs 061 and 065); with the registers placed it met
  setup with 0.218 ns to spare (run 067).
* The clock tree stage moves each lockup latch launched from a receive
  domain beside its launching flop before the tree is built. Left beside the
  core flops that they feed, seven such latches widened the host receive
  tree's sink region from its capture cluster to most of the core, and the
  tree's root and mux stood south of receive bank 1 with a branch round the
  bank (run 069); built without them, the tree's average sink has 202 um of
  clock wire instead of 1,376 (run 071). A tree driver with more than eight
  loads is then split behind buffers of its own cell, since the compact link
  receive tree's root drove 16 (run 071).
* Five ECO rounds: a second round at the slow corner (skew, setup, hold)
  follows the first, added for the host credit path (runs 061 and 063), and
  a last one at the slow corner (sizing, setup, hold) follows the fast
  rounds. The host receive data pins are the chains' scan inputs, and the
  scan mode's hold buffers between those pads and their registers cost
  functional setup at the slow corner (-0.067 ns after run 067's fourth
  round); the fast rounds' buffers and wires left replay bank 1's
  `A_DIN[59]` over its slew limit at the slow corner (0.6051 ns against
  0.5952 in run 073's sign-off), which that round's sizing mends (run 075).
* The ECO rounds' skew step puts up to three delay chains on a register in
  one round, each timed again, while its outputs keep 1 ns to spare. The
  `synchold` step first moves a synchronizer's first stage onto its second
  stage's clock net where the two stand under different leaves and that net
  has fewer than eight loads, and then chains, up to three a round, only
  where hold is still short (runs 067 to 069). On the trees of runs 071 and
  072 the step moved nothing and put no chain.

* An antenna diode stands beside each SRAM input and beside each gate that
  an SRAM output drives, placed before the first global route and again by
  each ECO round where its repairs left one without (run 080). Release
  1.1 has none there, and its layout was not measured with `antenna_strict`.

No script or patch of release 1.1's layout lies outside the flow: its ECO
rounds are flow stages, and they ran again on the new layout.

## Pictures

The picture is the routed GDS of run 080, main's layout (above), drawn by `flow/scripts/layout_picture.py`; release
1.1's is in the history at its release commit. No signal crosses an SRAM. Its
first global route, shared with run 030, is in `doc/orizaba_congestion.png`
(`flow/scripts/congestion_picture.py`, drawn on run 030). The static drop of
each core rail over the peak workload window, fed from the ten core pads, is in
`doc/orizaba_ir_vss.png` and `doc/orizaba_ir_vdd.png` (`flow/scripts/ir_picture.py`),
from the sign-off's drop analysis of run 041.
Run 024's congestion, with the SRAM column flush with the core's west edge,
is in `doc/orizaba_congestion_flush.png`, and run 022's in
`doc/orizaba_congestion_fences.png`. The pads are listed in `doc/pinout.rst`,
which `make pinout` generates from the final database.

## RTL freeze

The RTL was frozen at commit 1083e6d, the last change that the first pass
called for (the BIST compare registered by bank). From there on an RTL change
needs a reason from a report, a review or a failing test, written in its
commit. One change has followed: commit 0a55062 makes the replay write data
select on the transmit request alone, since run 025's sign-off missed setup
by 2.31 ns on that select. On the RTL of 0a55062 the synthesized netlist has
37,049 logic cells and 745,325 um2 of cells with their scan flops; with the
six SRAMs (559,083 um2) and 52% over the L this gives an L of 2,508,477 um2,
drawn as 2,506,202 um2 in a 1680.00 x 1678.32 um box, and a 2420 x 2420 um
die, which the core sets (floorplan of run 028). Runs 022 to 025 were built
from the RTL of 1083e6d (37,134 logic cells, 746,816 um2, a 2421 um die) and
run 021 from the RTL before the freeze.

Commit 24772a3 changes the replay controller for three faults, each with a
failing test of the link layer bench that passes after it
(`doc/verification.rst`, Link layer unit bench): a time-out go-back that
resent acknowledged flits, and a time-out that fired in the slot in which
`acked` moved; the old numbering's credit in a build or slot decision just
after a peer restart; and a stall for ever on an uncorrectable replay entry
with scrubbing disabled. It adds 120 logic cells (37,169, 747,090 um2), and
the floorplan holds the die at 2420 um with the freeze's L (52.1%).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file; top `orizaba_chip`, core `orizaba_core` |
| `tb/` | the top-level bench, acting as host and link peer |
| `tests/` | the decoder and link layer unit benches, the voted-lane tests, vectors in `tests/cases/`, the netlist simulations in `tests/netlist/` and the layout checks in `tests/layout/` |
| `model/` | the reference model of the flit and code, and the Murphi models |
| `flow/` | constraints by mode, and the flow scripts driven by `flow/flow.mk` |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, microarchitecture, physical design, verification, review |
| `runs/` | the run table and the run records |

## Building and testing

The project needs the tools of this machine's image: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13 (the netlist simulations fail under 12), KLayout, Python 3, the IHP
SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off. `make model` also needs `rumur` (Debian package).

| command | what it does |
|---|---|
| `make test` | the CI set, in three lanes side by side: the flow through global placement with the voted-lane tests, the chains stitched and legalized on the global placement (`make gpl-scan`), and `signoff --early` and the floorplan check on that database; lock, design, bench, coverage and mutants through `signoff`; the decoder and link layer benches and the pinout check |
| `make bench` | the top-level bench on the RTL, all runs |
| `make decoder-bench` | the decoder's unit bench and its latency |
| `make link-layer-bench` | the link layer's unit bench at widths 32 and 16, with the directed scrub-window cases and the peer cases (time-out go-back, restart credit, scrubbing disabled) |
| `make synth floorplan gpl place scan cts grt route final gds` | the flow stages (`gpl` is global placement, `place` its repair and legalization); each saves a database and restarts only when its inputs' content changes |
| `make signoff` | the flow to GDS from a clean checkout, then the whole sign-off run and our own checks |
| `make own-checks` | our own checks on the final database: scan shift, scan capture, memory BIST and four-state reset simulations of the final netlist, scan capture timing, electromigration, utilization over the L, voted-copy spacing, decoder latency, signal routing layers, and the strict antenna check on the GDS (about 22 minutes) |
| `make own-checks-negative` | each own check on a bad input, where it must fail |
| `make views` | the hand-off views from the final database into `build/orizaba/handoff` (GDS, LEF abstract, Liberty at three corners, netlist, SPEF at three RC corners, the SDC of each mode), each read back once; `make views-check-negative` shows the read-back failing on damaged views |
| `make pinout`, `make pinout-check` | `doc/pinout.rst` from the final database, and its check against the interface document's pin table (`make pinout-check-negative` for the bad inputs) |
| `make model` | the Murphi models of the protocol and the replay pipeline (outside CI) |

`make test` is the test command that CI runs. `NUM_THREADS` (default 4, at
least 4) is the thread budget of the whole set, which its lanes share; CI
gives it 15. Elsewhere `NUM_THREADS` pins the thread count of each tool.
CI (`.ci/run` with an empty HOME, 15 threads) took 8:58 on a clean clone of
commit d2db6a7 with all nine steps passing, beside two flow runs at 8 and 4
threads (run 057, load average up to 22 on 15 cores). The flow lane, whose
global placement is timing-driven, set that time (gpl-scan 7:19), and the
sign-off lane took 7:01. On 81d7b35, beside two flow runs, CI took 6:11 (run
052), and on 870b154, alone on the machine, 9:11 (run 043). On 7ad7e08, with
the floorplan that places the host credit registers, a clean clone with an
empty HOME took 5:55 with all nine steps passing, alone on the machine (run
070), and on dc60385, whose flow is run 075's, 5:37 beside that run's
synthesis (run 076); on 84a33bf, alone on the machine, 7:13 (run 078); on
ca4e89d, whose flow places the SRAM antenna diodes, alone on the machine,
6:42 (run 083).

## Open items

Main's layout, run 080, passes every sign-off check apart from the `tool:`
row below, and every one of our own checks but `antenna_strict`.

`signoff/pending` lists the checks that stay open with their figure and
cause, the sign-off's own checks under the tool's keys and ours under keys
without a colon. It now holds two rows:

* The sign-off's top-layer rule counts ports as well as wires, and the
  ports of this padded chip are its 47 bond pads, which the kit draws on
  TopMetal2. The rule therefore finds 47 nets above Metal5 on any layout of
  this chip, and cannot serve a chip whose ports are bond pads. The row stays
  as a `tool:` row in `signoff/pending` (tried again with signoff 1.6d on runs
  028 to 044, 055, 058, 063, 068, 069, 071, 073, 075 and 080), and our own check `routing_layers`, which reads the routed DEF
  and counts every signal wire and via, stands in for it.
* Our own check `antenna_strict` fails on run 080's GDS on one net: an input
  of `_45894_` (`sg13g2_and3_1`) at (888.3, 537.6) um reads 200.4 against
  200 on Metal3, its Metal3 wire (ratio 191.6) reaching its driver only
  through Metal4. OpenROAD's `check_antennas` passed that net after the route
  and after each ECO route, so the flow placed no diode there. No SRAM gate
  is over a limit. The flow has no step that reads the strict check's report
  back, so a standard-cell net that OpenROAD's reading passes just under the
  limit can stay over it in the GDS.

Known weaknesses, not in the pending list because no check fails on them:

* Eight inputs at replay bank 2's west end (`A_DIN[0]` to `A_DIN[2]`,
  `A_BM[0]`, `A_BIST_DIN[0]`, `A_BIST_DIN[1]`, `A_BIST_BM[0]`,
  `A_BIST_BM[1]`) have their diodes over 50 um away, where legalization puts
  them (43 to 66 um north of the pins on the four nets read), so every ECO
  round placed another and each ends with six (run 080). The strict antenna
  check finds none of their gates over a limit, but the final stage's
  report lists them (`build/orizaba/final/sram_diodes.rpt`).
* The sign-off's antenna check is OpenROAD's, which does not see the SRAMs'
  own metal and gates; only our own check `antenna_strict`, outside CI and
  about 22 minutes long, judges the GDS so.

* The host credit registers stand where the floorplan puts them, a corner
  given in microns (1409.28, 1171.80 um) from the place of the grant
  compare in run 065's placement. No check judges that place: a floorplan or
  RTL change that moves the link control or the host payload registers needs
  it chosen again. A region for those registers, the usual way, stopped
  global placement's timing-driven repair (`RSZ-2008`), so they are fixed
  until global placement has placed the logic round them.
* The routed database misses hold before the ECO rounds, so release 1.1's
  "hold met before ECO" does not hold for main: in run 080 by 0.50 ns at
  the slow corner and 0.29 ns at the fast corner (run 075, without the SRAM
  antenna diodes: 0.318 and 0.232 ns), at receive bank 1's BIST data and
  address pins and the scrub capture registers (in run 067 at the
  host beat FIFO's read-pointer synchronizer, which meets hold before the
  rounds since the receive trees are built without the far lockup
  latches). The ECO rounds mend it; the stages before routing do not.
* The last ECO round repairs setup at the slow corner without the fast
  corner loaded, so hold after it is judged by the sign-off alone. The
  scan mode's hold buffers on the host receive inputs leave the functional
  setup of those inputs to that round.

* The overflow of the channel between replay banks 2 and 3 went with a
  lower Metal3 derating in global routing (0.3 instead of 0.5), not by
  moving the via stacks over it, as release 1.1 asked. Run 051 freed the
  channel at the stacks, but that grid was not routed in detail and doubled
  the current in the Via4 stacks at its bars' ends in an estimate, so it is
  not in the flow. The overflow over the east corners of replay banks 2 and
  3 went with the same change; no route guide or placement keep-out was
  added for those nets.
* In release 1.1 the routed database's hold before the ECO rounds is met
  with 0.007 ns to spare on the flow's extraction, under the 0.05 ns that the ECO rounds
  repair to, so the rounds still add hold buffers (35 at the fast corner).
* The clock slew bound of the `clockslew` step (0.18 ns at the slow corner)
  stands for 150 ps at the typical corner through one ratio measured on one
  pin of run 049 (1.33); the flow does not load the typical corner.
* The floorplan check's `spare_cells` item and the netlist scan check hold
  the base: an ECO that takes spare cells into use fails them and needs its
  own configuration.

* The scan mode's constraints hold `scan_en` high, so the sign-off times
  only shift. Capture in the scan mode (`test_mode` high, `scan_en` low) is
  timed by our own check `scan_capture` alone, not by the sign-off.
* CI reads the chains stitched on the global placement, a database that no
  later stage reads, so that it does not wait for the place stage's
  electrical repair (about 20 minutes). The repaired placement, the scan
  stage on it and every later stage run only in `make signoff`.
* Power, the drop and the currents at the SRAMs rest on the SRAMs' typical
  Liberty and abstract, and the kit's fast SRAM view is at -55 C, not -40 C
  (see the integration notes, Known limits).
