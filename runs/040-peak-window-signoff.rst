Run 040: the peak workload window, the revised limits and a whole sign-off
==========================================================================

Run 040 rebuilt the chip from an empty build folder on a new machine with
``make gds NUM_THREADS=8`` at commit 239be4f, whose flow inputs are those of
2762f60 (RTL of 0a55062), from 17:56 to 22:30. The sign-off ran on it at
commit eb222bd, which adds the peak window to the workload run, the revised
locked limits and the power window, and changes no flow input.

=========================================== ==========================================
figure                                      run 040
=========================================== ==========================================
logic cells (synthesis)                     37,049, as run 028
first global route overflow                 10 without capacity, 78 on tracks, as
                                            runs 030 and 039
detailed route                              0 violations; 0 after each of 11 ECO
                                            routes, 0 antenna violations
flow timing, slow (scaled extraction)       setup +0.046 ns, hold +0.055 ns
flow timing, fast                           setup +1.422 ns, hold +0.051 ns
rails round                                 the same three cells moved as in run 039
=========================================== ==========================================

The flow repeats run 039 at eight threads, down to the rails round's moves and
the final cell area (938,308 um2 in 57,831 cells).

The peak workload window
------------------------

The specification judges IR drop and electromigration at the peak workload:
both directions at full line rate, the scrubber running and a replay burst
reading all four replay banks, all at once. Until this run the sign-off set no
power window, so power (114.4 mW in run 039) was the average of the whole
workload run, link bring-up and drain included. The workload run now has two
windows. The throughput window is unchanged and gives the throughput figures.
The peak window follows it: the peer holds its acknowledgment 32 flits behind
and sends a NAK as each replay ends, so replay bursts run back to back while
the peer sends at full rate and the scrubber runs. The bench prints what each
activity did in each window (sign-off bench log of run 040)::

    NOTE replay burst of 32 flits from 100, NAK at 142207 ns, covered at 177727 ns
    NOTE activity throughput window: 23617 to 232117 ns, 27800 core cycles, 217 link slots
    NOTE activity throughput window: link transmit 217 frames: 169 first-time, 35 replayed, 13 handshakes
    NOTE activity throughput window: link receive 217 peer slots: 204 first-time flits, 13 handshakes; 203 flits delivered to the host
    NOTE activity throughput window: replay 35 replayed flits after 1 go-backs, 17% of the data frames
    NOTE activity throughput window: scrubber count 7 at 23842 ns and 15 at 232117 ns, 8 passes completed in the 27770 core cycles between, last pass 5457 cycles
    NOTE activity peak window: 264127 to 364927 ns, 13440 core cycles, 105 link slots
    NOTE activity peak window: link transmit 105 frames: 3 first-time, 96 replayed, 6 handshakes
    NOTE activity peak window: link receive 105 peer slots: 98 first-time flits, 7 handshakes; 98 flits delivered to the host
    NOTE activity peak window: replay 96 replayed flits after 3 go-backs, 97% of the data frames
    NOTE activity peak window: scrubber count 15 at 264862 ns and 17 at 333022 ns, 2 passes completed in the 9088 core cycles between, last pass 5488 cycles
    NOTE activity peak window: 3 replay bursts back to back; at most 3 first-time flits between two replayed flits

In the throughput window the replay burst ran for 35 of 204 data frames (17%),
about 4,700 of 27,800 core cycles. In the peak window every slot of both
directions carried a frame, 97% of the transmitted data frames were replays,
and the scrubber completed two passes. The early scrub passes of the
throughput window are short because the replay buffer is not yet full.

Power of both windows, at the typical corner on run 040's final netlist and
parasitics (``power`` check; the throughput window by ``signoff run
signoff/orizaba.toml --only power -D power_from=throughput_start_ns -D
power_to=throughput_end_ns``):

=============== ========================= ========================= =========================
power (mW)      whole run, run 039        throughput window, 040    peak window, 040
=============== ========================= ========================= =========================
total           114.40                    116.29                    115.86
clock                                     31.25                     31.25
sequential                                32.96                     34.16
combinational                             7.40                      6.58
SRAM macros                               3.32                      2.99
pads                                      41.36                     40.89
core (no pads)                            74.93                     74.97
=============== ========================= ========================= =========================

Run 039's figure is the whole-run average of the old workload run and is
given only as it was recorded. The two windows differ by 0.4%. The peak window
is not the higher one: a replayed flit is read from the replay banks as every
sent flit is, but it needs no encoding and no transmit write, so the SRAMs and
the combinational logic draw less while bursts run, and the registers of the
replay and scrub paths draw a little more. The replay burst is therefore not
what sets the supply current, and the clock tree (31.3 mW) and the output pads
(41 mW, outside the core grid) are the same in both windows.

IR drop and electromigration
----------------------------

Judged over the peak window, with the pads' own current left out (75.0 mW of
core power):

============================== ================= ================= ===================
figure                         VSS               VDD               limit
============================== ================= ================= ===================
drop at the workload           0.614% (7.36 mV)  0.590% (7.08 mV)  1.6%
drop at 1.25 times (linear)    0.77%             0.74%             2%
worst place                    clkbuf_regs_0_    clkbuf_leaf_521_
                               core_clk          core_clk_core_regs
============================== ================= ================= ===================

Our electromigration check on the sign-off's currents, at 1.25 times the
current against 70% of the 125 C limit, worst by layer::

    Metal1         570219    0.871      0  VSS Metal1 (953.9050, 1262.5200) to (954.1650, 1262.5200)
    Via1            5952    0.085      0  VSS Via1 array of 10 cuts at (885.62, 1262.52)
    Metal4          5036    0.228      0  VSS Metal4 (431.7650, 662.4800) to (431.7650, 669.8700)
    Metal5          5741    0.212      0  VDD Metal5 (847.8200, 372.5800) to (850.8550, 372.5800)
    TopVia1         6708    0.125      0  VDD TopVia1 array of 12 cuts at (772.22, 2031.84)
    TopMetal1       7601    0.347      0  VSS TopMetal1 (933.5000, 318.0000) to (933.5000, 341.7200)
    TopVia2         1057    0.217      0  VDD TopVia2 array of 25 cuts at (2075.08, 758.00)
    TopMetal2       7496    0.340      0  VDD TopMetal2 (2077.0400, 758.0000) to (2085.0800, 758.0000)
    PASS  electromigration  worst 0.871 of 70% of the 125 C limit at 1.25 times the current (Metal1), 0 segments or vias over, 0 errors

Both pass with room, so the grid needed no change. The throughput window's
0.4% more power would scale the drop to 0.62% and the worst electromigration
ratio to about 0.875 (a linear estimate, not a run). The worst Metal1 section
is the one beside the core clock buffers that the rails round cleared in
run 039; the TopMetal1 and TopMetal2 worst places are the south VSS and the
east VDD pad straps.

Sign-off
--------

The whole sign-off (``signoff run signoff/orizaba.toml -j 12 --record``,
signoff 1.6d, 22:30 to 23:29, DRC 59 minutes) ended::

    SIGNOFF OPEN orizaba (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only failing item is ``routing:top_layer``, the ``tool:`` row in
``signoff/pending`` (47 signal pins on their bond pads on TopMetal2, the same
as in every run since 028). The goals pass 4 of 4: transmit and receive slots
128 cycles, scrub pass 5,457 cycles against 6,000, die 5,856,400 um2 against
5,856,400 um2. Slack: setup +0.046 ns (func and bist, slow), hold +0.051 ns
(scan, fast); coverage 99.2% of lines and 97.4% of branches; mutants 26 of
30 and 17 of 20 in control logic. The excerpt is in
``040-signoff-excerpt.txt`` and the figures in ``signoff.csv``.

Our own checks (``make own-checks NUM_THREADS=8``) passed on the same
database::

    PASS electromigration: worst 0.871 of 70% of the 125 C limit at 1.25 times the current (Metal1), 0 segments or vias over, 0 errors
    PASS utilization: 52.0% over the L (52 +- 1) with the 745325 um2 of synthesized cells that sized it; 59.7% with the final 57831 cells of 938308 um2; 6 SRAMs of 559083 um2, L of 2506202 um2 (notch 560.2 x 559.4 um)
    PASS lane_spacing: closest copies 60.5 um apart (at least 20), 74 voted registers, 0 without three copies
    PASS decoder_latency: 24 cycles at width 32 (at most 30)
    PASS netlist_scan: 16 chains, measured lengths 405 to 416, 59 s
    PASS netlist_bist: bist_done after 2571 core cycles, alarm 0, 7680 reads and 7680 writes through the BIST ports of the six macros, 24 s
    PASS netlist_reset: 6 of 6 control outputs known throughout, 8 of 16 data pins unknown at times (not judged), 25 s
    PASS routing_layers: 0 signal wires or vias above Metal5 in 56794 nets and 894171 segments

``make views NUM_THREADS=8`` built the hand-off views from the same database
and read each back: 12 of 12 items passed, and the netlist timed with its
SPEF in OpenSTA equals the sign-off's functional slack at every corner
(slow setup +0.046 ns and hold +0.055 ns, typical +1.299 and +0.081 ns, fast
+1.422 and +0.051 ns).

Not run or not judged
---------------------

* The scan mode's constraints hold ``scan_en`` high, so only shift is timed;
  capture in the scan mode (``test_mode`` high, ``scan_en`` low) is timed in
  no mode, and the scan netlist simulation shifts but does not capture.
* The IR drop at 1.25 times the power is the workload's drop scaled
  linearly, as the drop analysis is.
* The sign-off's power and drop use the SRAMs' typical Liberty; the kit gives
  them no leakage.
