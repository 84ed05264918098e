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

![Routed chip of run 039: SRAMs yellow, standard cells and routing purple, pad ring orange; metal fill hidden](doc/orizaba_layout.png)

The picture is the routed GDS of run 039, drawn by `flow/scripts/layout_picture.py`;
no signal crosses an SRAM. Its first global route, shared with run 030, is in
`doc/orizaba_congestion.png` (`flow/scripts/congestion_picture.py`, drawn on
run 030), and its VSS drop at the workload, fed from the ten core pads, in
`doc/orizaba_ir_vss.png` (`flow/scripts/ir_picture.py`), from the sign-off's
drop analysis of run 034.
Run 024's congestion, with the SRAM column flush with the core's west edge,
is in `doc/orizaba_congestion_flush.png`, and run 022's in
`doc/orizaba_congestion_fences.png`.

**Status: not signed off.** Run 039 rebuilt the chip from a clean checkout
on a new machine at commit 2762f60 (RTL of commit 0a55062) with eleven ECO
rounds to a sealed and filled GDS, and the whole sign-off ran on it and is
recorded in `runs/signoff.csv`. The verdict is `SIGNOFF OPEN`: 27 checks
pass, among them DRC (no waiver), LVS, antennas, electrical, slack (setup
+0.046 ns at the slow corner, hold +0.051 ns), clocks, IR drop, power,
equivalence, gate-level simulation, crossings, the bench, coverage and
mutants, and every one of our own checks passes (electromigration 0.874 of
its limit). Two items stay open, each in `signoff/pending`: the sign-off's
top-layer rule, a `tool:` row, and the scrub goal, whose locked limit
misstates the specification.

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

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| transmit flit slot | 128 core cycles | 128 | sign-off bench, run 039 |
| receive flit slot | 128 core cycles | 128 | sign-off bench, run 039 |
| scrub pass, full load | 3,000 x 32 / W, so 6,000 at W = 16 | 5,457 | sign-off bench, run 039 |
| decoder latency, last word in to last word out | 30 cycles at W = 32 | 24 at W = 32, 40 at W = 16 | own check `decoder_latency`, run 034 |
| logic cells (no buffers, ties, pads, SRAMs) | estimate 31,000 | 37,049 at W = 16 | synthesis, run 028 |
| cell area at freeze (synthesized, scan flops) | | 745,325 um2 (RTL of 0a55062) | floorplan, run 028 |
| final cell area (all cells but fill) | | 938,308 um2, 57,831 cells | own check `utilization`, run 039 |
| SRAM area | | 559,083 um2 (six 784.48 x 118.78 um) | floorplan, run 028 |
| utilization over the L | 52% | 52.0% of synthesized cells and SRAMs; 59.7% with the final cells | own check `utilization`, run 039 |
| core (L), die | set at RTL freeze | L of 2,506,202 um2 in a 1680.00 x 1678.32 um box, notch 560.2 x 559.4 um; die 2420 x 2420 um | run 028 |
| setup at 7.5 ns, slow corner | WNS >= 0 | +0.046 ns; recovery met | sign-off, run 039 |
| hold, every corner | WNS >= 0 | met in every mode and corner, worst +0.051 ns | sign-off, run 039 |
| scan chains | 16, by location | 16 chains of 405 to 416 flops, 18 lockup latches, each synchronizer's first stage followed by its second; shift simulation passes on the final netlist | own check `netlist_scan`, run 034 |
| memory BIST on the final netlist | passes | 2,571 cycles, alarm low | own check `netlist_bist`, run 034 |
| RTL line and branch coverage | 90% | 99.2% lines, 97.4% branches | sign-off, run 034 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | sign-off, run 034 |
| detailed route violations | 0 | 0 after the route and after each of the eleven ECO routes | run 039 |
| power at the workload | | 114.4 mW | sign-off, run 039 |
| static IR drop per core rail | 1.6% at the workload | VSS 0.61%, VDD 0.58%, fed from the ten core pads | sign-off, run 034 |
| electromigration | 70% of the DC limit at 125 C, 1.25 x current | worst 0.874, no segment or via over | own check, run 039 |
| LVS | clean | clean (24 of 24 items) | sign-off, run 039 |
| DRC | clean, no waiver | clean: 863 KLayout rules and the density deck, 0 markers outside the kit's cells | sign-off, run 039 |
| antennas | clean | clean | sign-off, run 039 |
| clock port skew and clock slew | 0.5 ns, 1.5 ns in scan; 150 ps at the typical corner | met in every mode and corner | sign-off, run 039 |

Runs are listed in `runs/runs.csv`, with a record of each in `runs/`; the
sign-off figures are in `runs/signoff.csv`.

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
| `make test` | the CI set, in three lanes side by side: the flow to the scanned placement with the voted-lane tests, `signoff --early` on the placed database and the floorplan check; lock, design, bench, coverage and mutants through `signoff`; the decoder and link layer benches and the pinout check |
| `make bench` | the top-level bench on the RTL, all runs |
| `make decoder-bench` | the decoder's unit bench and its latency |
| `make link-layer-bench` | the link layer's unit bench, with the directed scrub-window cases |
| `make synth floorplan place scan cts grt route final gds` | the flow stages; each saves a database and restarts only when its inputs' content changes |
| `make signoff` | the flow to GDS from a clean checkout, then the whole sign-off run and our own checks |
| `make own-checks` | our own checks on the final database: scan shift, memory BIST and four-state reset simulations of the final netlist, electromigration, utilization over the L, voted-copy spacing, decoder latency, signal routing layers |
| `make own-checks-negative` | each own check on a bad input, where it must fail |
| `make model` | the Murphi models of the protocol and the replay pipeline (outside CI) |

`make test` is the test command that CI runs. `NUM_THREADS` (default 4, at
least 4) is the thread budget of the whole set, which its lanes share; CI
gives it 15. Elsewhere `NUM_THREADS` pins the thread count of each tool.

## Open items

`signoff/pending` lists every check that does not pass with its figure and
cause, the sign-off's own checks under the tool's keys and ours under keys
without a colon. The main ones:

* The sign-off's top-layer rule counts each port's pin on its bond pad,
  which the kit draws on TopMetal2, as a net above Metal5. We take this as a
  fault of the check (a `tool:` row in `signoff/pending`, tried again with
  signoff 1.6d on runs 028 to 039), and our own check `routing_layers`,
  which reads the routed DEF, stands in for it.
* The locked scrub-pass goal is the limit at decoder width 32.
