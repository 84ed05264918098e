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

![Routed chip of run 021: SRAMs yellow, standard cells and routing purple, pad ring orange; metal fill hidden](doc/orizaba_layout.png)

The picture is the routed GDS of run 021, drawn by `flow/scripts/layout_picture.py`.
Its global-route congestion is in `doc/orizaba_congestion.png`
(`flow/scripts/congestion_picture.py`) and its VSS drop, fed from one pad, in
`doc/orizaba_ir_vss.png` (`flow/scripts/ir_picture.py`); run 022's congestion
is in `doc/orizaba_congestion_fences.png`.

**Status: not signed off.** The first pass has gone from RTL to a sealed and
filled GDS (run 021), and the whole sign-off has run on it. LVS, gate-level
simulation, equivalence, the bench, coverage, mutants, power and the netlist
simulations pass. Timing does not close: setup misses by 3.96 ns at the slow
corner and hold by up to 2.45 ns, because the read registers of one replay
bank were placed behind another bank and the BIST compare spanned all six
banks. The fixes are in the RTL and the flow; their second pass reached global
routing (run 022) with a new overflow across the upper replay pair and was
stopped. Every miss stands in `signoff/pending` with its figure and cause.

## RTL freeze

The RTL is frozen at commit 1083e6d, the last change that the first pass
called for (the BIST compare registered by bank). From here on an RTL change
needs a reason from a report, a review or a failing test, written in its
commit. At freeze the synthesized netlist has 37,134 logic cells and
746,816 um2 of cells with their scan flops; with the six SRAMs
(559,083 um2) and 52% over the L this gives an L of 2,514,167 um2 in a
1681.0 x 1682.1 um box and a 2421 x 2421 um die, which the core sets
(run 022's floorplan). The routed figures below are those of run 021, built
from the RTL before the freeze (37,183 logic cells, 746,787 um2).

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| transmit flit slot | 128 core cycles | 128 | sign-off bench, run 021 |
| receive flit slot | 128 core cycles | 128 | sign-off bench, run 021 |
| scrub pass, full load | 3,000 x 32 / W, so 6,000 at W = 16 | 5,457 | sign-off bench, run 021 |
| decoder latency, last word in to last word out | 30 cycles at W = 32 | 24 at W = 32, 40 at W = 16 | own check `decoder_latency`, run 021 |
| logic cells (no buffers, ties, pads, SRAMs) | estimate 31,000 | 37,183 at W = 16 | synthesis, run 021 |
| cell area at freeze (synthesized, scan flops) | | 746,787 um2 | floorplan, run 021 |
| final cell area (all cells but fill) | | 902,430 um2, 55,552 cells | own check `utilization`, run 021 |
| SRAM area | | 559,083 um2 (six 784.48 x 118.78 um) | floorplan, run 021 |
| utilization over the L | 52% | 51.9% of synthesized cells and SRAMs; 58.1% with the final cells | own check `utilization`, run 021 |
| core (L), die | set at RTL freeze | L of 2,514,167 um2 in a 1681.0 x 1682.1 um box, notch 560.2 x 559.4 um; die 2421 x 2421 um | run 021 |
| setup at 7.5 ns, slow corner | WNS >= 0 | -3.96 ns, 857 endpoints (`bist_fail`, replay bank 3 reads) | sign-off, run 021 |
| hold, every corner | WNS >= 0 | -1.09 ns func slow, -0.76 ns func fast, -2.45 ns scan slow | sign-off, run 021 |
| scan chains | 16, by location | 16 chains of 405 to 416 flops, 20 lockup latches; shift simulation passes on the final netlist | own check `netlist_scan`, run 021 |
| memory BIST on the final netlist | passes | 2,570 cycles, alarm low | own check `netlist_bist`, run 021 |
| RTL line and branch coverage | 90% | 99.2% lines, 97.4% branches | sign-off, run 021 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | sign-off, run 021 |
| global route overflow | 0 | 87 (62 on tracks) | run 021 |
| detailed route violations | 0 | 0 | run 021 |
| power at the workload | | 111.3 mW (pads 40.1 mW) | sign-off, run 021 with ten feed pads |
| static IR drop per core rail | 1.6% at the workload | VSS 1.67% and VDD 1.51%, each fed from one pad; 0.72% with all ten core pads | sign-off, run 021 |
| electromigration | 70% of the DC limit at 125 C, 1.25 x current | fails: worst 3.35 at pad pin landings and Metal1 cell pins | own check, run 021 |
| LVS | clean | clean | sign-off, run 021 |
| DRC | clean, no waiver | 14 density windows under the 25% minimum (Activ 1, Metal2 to Metal5 13) and one recommended TopMetal2 spacing at the notch's ring legs | sign-off, run 021 |
| antennas | clean | 2 nets at ratios 212 and 235 of 200 | sign-off, run 021 |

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
| `make test` | the CI set: lock, design, bench, coverage and mutants through `signoff`, the decoder bench, the link layer bench, the voted-lane tests, the flow to global placement, `signoff --early` on the placed database, and the floorplan check |
| `make bench` | the top-level bench on the RTL, all runs |
| `make decoder-bench` | the decoder's unit bench and its latency |
| `make link-layer-bench` | the link layer's unit bench, with the directed scrub-window cases |
| `make synth floorplan place scan cts grt route final gds` | the flow stages; each saves a database and restarts only when its inputs' content changes |
| `make signoff` | the flow to GDS from a clean checkout, then the whole sign-off run and our own checks |
| `make own-checks` | our own checks on the final database: scan shift, memory BIST and four-state reset simulations of the final netlist, electromigration, utilization over the L, voted-copy spacing, decoder latency, signal routing layers |
| `make own-checks-negative` | each own check on a bad input, where it must fail |
| `make model` | the Murphi models of the protocol and the replay pipeline (outside CI) |

`make test` is the test command that CI runs. Set `NUM_THREADS` to pin the
thread count (default 4).

## Open items

`signoff/pending` lists every check that does not pass with its figure and
cause, the sign-off's own checks under the tool's keys and ours under keys
without a colon. The main ones:

* Setup and hold in every mode, slew, capacitance and clock slew, from the
  placement of replay bank 3's read registers, the one-cycle BIST compare,
  the SRAM clock pins brought too late on placement parasitics, and no
  repair at the fast corner after global routing.
* The ECO stage on the routed database stopped in its detailed route
  (`DRT-1010`, non-orthogonal wires at SRAM pins), so no ECO ran.
* Density windows (the Activ window at the notch, metal windows over the
  routing) and the kit's recommended pad-exit rule at every bond pad.
* The sign-off's top-layer rule counts each port's pin on its bond pad,
  which the kit draws on TopMetal2, as a net above Metal5. We take this as a
  fault of the check (a `tool:` row in `signoff/pending`), and our own check
  `routing_layers`, which reads the routed DEF, stands in for it.
* Electromigration, judged by our own check against derated limits.
* The locked scrub-pass goal is the limit at decoder width 32.

The second pass (run 022) carries the RTL and flow fixes and overflowed
across replay banks 2 and 3 at global routing; it is the starting point of
the next pass.
