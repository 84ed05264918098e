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

![Placed chip: SRAMs green, standard-cell density blue, the notch hatched red, pads grey](doc/orizaba_placed.png)

The picture is the placed chip of run 002 (global placement), drawn by
`flow/scripts/picture.py`.

**Status: not signed off.** The RTL, the benches, the constraints and the
flow through scan stitching are in place and run in CI. The clock tree has
been built (runs 010 and 011), but global routing still overflows across
replay bank 3 (runs 012 to 014), so there is no routed database or GDS yet,
and the whole sign-off run has not been made. Every open item stands in
`signoff/pending` or in the table below.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| transmit flit slot | 128 core cycles | 128 | bench `workload`, commit 23a9fa4 |
| receive flit slot | 128 core cycles | 128 | bench `workload`, commit 23a9fa4 |
| scrub pass, full load | 3,000 x 32 / W, so 6,000 at W = 16 | 5,472 | bench `workload`, commit 23a9fa4 |
| decoder latency, last word in to last word out | 30 cycles at W = 32 | 24 at W = 32, 40 at W = 16 | `make decoder-bench`, commit 3ba0c32 |
| logic cells (no buffers, ties, pads, SRAMs) | estimate 31,000 | 37,137 at W = 16 (39,067 at 32) | runs 001 and 002 |
| utilization over the L | 52% | 52.1% with scan flops | run 004, floorplan check |
| core box, die | set at RTL freeze | 1681.0 x 1682.1 um, 2421 x 2421 um | run 004 |
| setup at 7.5 ns, slow corner | WNS >= 0 | -0.141 ns after global placement with scan flops (ideal clocks); -0.22 ns after the clock tree | runs 004 and 011 |
| hold, slow and fast | WNS >= 0 | after the clock tree, one corner at a time: fast output hold -0.34 ns on the transmit pins | run 011 |
| scan chains | 16, by location | 16 chains of 405 to 416 flops, 20 lockup latches | run 010 |
| RTL line and branch coverage | 90% | 99.2% lines, 97.4% branches | `signoff --only coverage`, commit 23a9fa4 |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26), 85% (17) | `signoff --only mutants`, commit 23a9fa4 |
| global route overflow | 0 | 1,883 | run 013 |
| static IR drop per core rail | 2% at 1.25 x peak power | not yet run | |
| electromigration | 70% of the DC limit at 125 C | not yet run | |
| DRC, LVS, antennas | clean | not yet run | |

Runs are listed in `runs/runs.csv`, with a record of each in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file; top `orizaba_chip`, core `orizaba_core` |
| `tb/` | the top-level bench, acting as host and link peer |
| `tests/` | the decoder and link layer unit benches, the voted-lane tests, vectors in `tests/cases/` |
| `model/` | the reference model of the flit and code, and the Murphi models |
| `flow/` | constraints by mode, and the flow scripts driven by `flow/flow.mk` |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, microarchitecture, physical design, verification, review |
| `runs/` | the run table and the run records |

## Building and testing

The project needs the tools of this machine's image: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, the IHP
SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's
sign-off. `make model` also needs `rumur` (Debian package).

| command | what it does |
|---|---|
| `make test` | the CI set: lock, design, bench, coverage and mutants through `signoff`, the decoder bench, the link layer bench, the voted-lane tests, the flow to global placement, `signoff --early` on the placed database, and the floorplan check |
| `make bench` | the top-level bench on the RTL, all runs |
| `make decoder-bench` | the decoder's unit bench and its latency |
| `make link-layer-bench` | the link layer's unit bench, with the directed scrub-window cases |
| `make synth floorplan place scan cts grt route final gds` | the flow stages; each saves a database and restarts only when its inputs' content changes |
| `make signoff` | the flow to GDS from a clean checkout, then the whole sign-off run (the own checks of the final netlist are not written yet) |
| `make model` | the Murphi models of the protocol and the replay pipeline (outside CI) |

`make test` is the test command that CI runs. Set `NUM_THREADS` to pin the
thread count (default 4).

## Open items

`signoff/pending` lists every check that does not pass yet with its figure and
cause. The whole sign-off run, the gate-level simulations, the scan shift and
BIST simulations on the final netlist, the four-state reset simulation, the
IR-drop and electromigration checks, DRC and LVS have not been run, since
there is no routed layout yet. RTL freeze has not been declared.
