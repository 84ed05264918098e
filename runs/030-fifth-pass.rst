Fifth pass: run 030 to GDS and its whole sign-off, and run 031 with incremental ECO rounds
=========================================================================================

Run 030 took run 028's scan database (RTL of commit 0a55062) through the clock
tree, global route, route, ECO and GDS stages of commits ec6984e and 2a00c22
(the BIST round) at eight threads, and had the whole sign-off
(``signoff run signoff/orizaba.toml -j 7 --record``). It aimed at the faults
that runs 028 and 029 left:

* the Metal5 short over replay bank 3 (Metal5 now blocked for signals over
  every SRAM);
* the voted-copy net that did not reach its antenna diode (antenna rounds no
  longer legalize after the repair);
* scan hold at ``host_rx_data[4]`` (scan-mode hold rounds in the ECO stage);
* the voted copies' long outputs, the worst setup path of run 029 (one
  ``sg13g2_buf_4`` per copy output and other lane, 431 in all);
* the ``core_clk`` pad's 580 fF and 1.64 ns of slew (two ``sg13g2_buf_16``
  on its wire to the root buffers).

Stages
------

=========================================== ==========================================
figure                                      run 030
=========================================== ==========================================
core_clk trunk buffers                      (1215, 370) and (1215, 767) um; pad at
                                            (741, 230), root buffers' centre (1115, 1163)
after the tree and its repairs              func slow setup +0.152, hold +0.050; scan
                                            slow hold +0.030; bist slow +0.152 / +0.050
first global route overflow                 10 without capacity, 78 on tracks
setup / hold before repair (slow)           -1.37 / -0.11 ns (run 029: -1.37 / -0.44)
after global-route repair (both corners)    setup -1.14 ns, hold slow -0.41 ns (run 029:
                                            -1.31 / -0.62)
detailed route                              0 violations; 18 antenna nets, 0 after one
                                            round
ECO rounds                                  func fast hold (11 buffers), scan slow hold
                                            (13), scan fast hold (30), bist slow slew
                                            (189 violations, 35 buffers, 59 resized),
                                            then func slow slew, setup and hold and a
                                            full route: 0 violations, antennas 59 nets,
                                            then 1, then 0
extracted timing, slow (nominal RC)         setup -1.126 ns, TNS -115.3; hold -0.130 ns
extracted timing, fast (nominal RC)         hold -0.286 ns
final cells                                 57,787 cells, 936,031 um2 (59.7% over the L)
=========================================== ==========================================

Three attempts stopped on the way, each on a fault of our own:

* The first clock tree put the first trunk buffer in the channel north of
  replay bank 0, 270 um from the pad as the crow flies but 1.2 mm of wire
  round the bank, since the nearest placeable point was taken by distance
  alone. Each buffer now needs an L-shaped path from the one before that
  crosses no SRAM and no routing blockage. The run was stopped during the
  tree's repairs and started again.
* The global-route stage first joined each new antenna diode to its gate's
  fence and then stopped on the placement check::

      [WARNING DPL-0008] Region placement check failed (3).
       ANTENNA_100
       ANTENNA_24
       ANTENNA_99
      [ERROR DPL-0033] detailed placement checks failed.

  Repair had put these three diodes on legal sites outside the fences, so
  the membership made them illegal. The fence joining was dropped. The
  stage's third session (``grt_route.tcl``) was run again by hand on the
  same ``repair_func_fast.odb``, after the stage's content stamp had been
  renewed, and make went on from there.
* The first ECO stage had four rounds. Before its last round the BIST nets to
  receive bank 1 read 2.18 ns of slew (``A_BIST_ADDR[5]``, 0.6 ns allowed),
  which no functional round repairs, so the stage was stopped and run again
  with a BIST round (``bist:slow:design+noroute``) ahead of the last.

The detailed router left 0 violations, against one Metal5 short in runs 028
and 029. Global routing still overflowed in 10 gcells without capacity,
where one net (``_16855_``) took a path over replay bank 3's south-east
corner; the router took it round the bank instead.

Sign-off
--------

Run 030 had the whole sign-off, DRC included. Its excerpt is in
``runs/030-signoff-excerpt.txt`` and its figures in ``runs/signoff.csv``.
``signoff/pending`` had been narrowed before the run to the rows that were
expected to stay open: the rows for routing shorts and opens, the Metal5
short rule, LVS shorts and opens, parasitics and antennas were taken out.

=========================================== ======================= =======================
sign-off item                               run 029 (without DRC)   run 030 (whole)
=========================================== ======================= =======================
setup, func slow                            -0.92 ns, 213 endpoints -1.66 ns, 821 endpoints
                                                                    (decoder_out_tag[7] to
                                                                    the scrub capture)
hold, func slow / typ / fast                -0.07 / -0.05 / -0.11   -0.18 / -0.22 / -0.24 ns
                                                                    (30 / 112 / 195 endpoints)
hold, scan                                  -0.66 ns (host_rx_data  -0.18 / -0.22 / -0.24 ns,
                                            [4])                    the functional mode's
                                                                    paths; host_rx_data[4]
                                                                    not among the reported
                                                                    ones
slew, worst                                 2.00 ns (replay bank 3  0.66 ns (replay bank 3
                                            A_DIN[37])              A_DIN[50], 0.595 allowed)
capacitance, worst                          580 fF (core_clk pad)   88.8 fF (replay bank 3
                                                                    A_DOUT[59], 64 allowed)
core_clk pad output                         580 fF, 1.64 ns slew    met
antennas                                    3 nets                  pass
parasitics                                  partial (open net)      pass
LVS                                         one short, one open     pass (24 of 24)
IR drop VSS                                 0.62%                   0.61%
=========================================== ======================= =======================

Its verdict::

    SIGNOFF FAIL orizaba (not signed off): 24 passed; failed: clocks; open: routing, slack, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

DRC broke no rule of the 863 KLayout rules and the density deck (93
minutes), and the routing check found no short, open or rule violation; its
one open item is the ``tool:`` row of the top-layer rule. The clock check
failed on one clock pin with no pending row: ``replay_data_out[145]`` sees
185 ps of clock slew at the typical corner (150 ps allowed). The clock tree
stage had moved this register, 326 um from its first driver, to the nearest
leaf with room by straight distance, a level-8 net in the channel between
replay banks 0 and 1, and its wire now runs round banks 1 and 2. The host
receive port registers lie 0.47 ns from their mean at the slow corner
(0.5 ns allowed), since that tree's upper nets also run round the banks.
Power is 114.4 mW, and the drop 0.61% on VSS and 0.58% on VDD.

The setup miss is not the voted copies' any more: it runs from
``decoder_out_tag[7]`` through a ``sg13g2_nand2_1`` that drives 160 fF of
wire with 1.48 ns of slew after the last full route, a net that the round
before had repaired on the routes that the full route then replaced.

Flow and sign-off parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow read run 030's final database at -1.126 ns of setup slack at the
slow corner, the sign-off at -1.66 ns (run 029: -0.58 and -0.92 ns). The
sign-off's note says why::

    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The flow extracted with the same rules at nominal. With the capacitance
scaled by 1.12 (``adjust_rc``, now in ``extract.tcl``) the flow reads the same
database at setup -1.663 ns, TNS -373.080 ns, hold -0.182 ns, TNS -2.355 ns:
the sign-off's figures (-1.6635 ns, 373.1 ns, -0.18199 ns, 2.355 ns). Every
ECO round of run 029 and 030 repaired against parasitics 12% light.

Incremental ECO probe
~~~~~~~~~~~~~~~~~~~~~

On a copy of run 030's final database, one round at six threads (outside
the flow) read the final stage's slow SPEF (nominal), started an incremental
global route, repaired slew (158 violations, 22 buffers, 48 resized) and
setup (39 resized, 29 pin swaps), legalized only changed cells, took the
wires off the 282 changed nets (260 had wires), ended the incremental route
and ran the detailed router: 0 violations after 1035 s, 4 antenna nets left
unrepaired. Extracted again at nominal, setup went from -1.126 to -0.330 ns
(TNS -115.3 to -6.7 ns) and slow hold from -0.130 to -0.104 ns. Run 026's
probe of the same idea had failed on the router's pin patches (``DRT-1010``);
this one read a database written before any extraction, as ``final.tcl``
writes it. The ECO stage now works this way (commit c58f735).

Antenna probe with the stricter deck
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's antenna deck counts a gate as protected when any diode area is on
its net. A copy with diodes ignored ran on run 029's GDS (42 minutes at two
threads, outside the flow and not a project check). It flagged three nets,
two gates each, with cumulative ratios of 314, 327 and 520: the three nets
that the sign-off's antenna check had failed on run 029 (313, 326, 519).
It found none at the SRAMs' pins.

Our own checks
~~~~~~~~~~~~~~

``make own-checks`` on run 030: scan shift (16 chains, 405 to 416 flops),
memory BIST (2,571 cycles, alarm low) and four-state reset simulations of the
final netlist, utilization (52.0% over the L, 59.7% with the final cells),
voted-copy spacing (60.5 um), decoder latency (24 cycles at width 32) and
routing layers (0 of 893,049 segments above Metal5) pass. Electromigration
fails: worst 1.318 of the derated limit on 14 Metal1 rail segments, the worst
at (953.9, 1262.5) um in the first row north of receive bank 1, where the
host receive clock's upper buffers stand, as in run 029.

The top-layer rule was run again on run 029 (``--only routing``) with
signoff 1.6d: it still counts the 47 bond-pad pins on TopMetal2 as nets
above Metal5, and stays a ``tool:`` row.

Run 031
-------

Run 031 took run 030's routed database through the ECO stage of commit
c58f735 (``make final``, eight threads): every round extracts at its corner
with the sign-off's scaling in a session of its own and routes only the nets
it changed. Its figures below are the flow's, on parasitics scaled as the
sign-off scales them, which matched the sign-off's to the picosecond on run
030; the sign-off's timing checks on it follow.

=========================================== ======================= =======================
round                                       before (scaled RC)      repair, routing
=========================================== ======================= =======================
bist slow: slew and capacitance             setup -1.015, hold      116 resized, 65 buffers;
                                            -0.127 ns               527 nets routed again,
                                                                    0 violations, antennas
                                                                    clean after one round
func fast: hold                             hold -0.167 ns          20 hold buffers; 194 nets
                                                                    routed again, 0 violations
scan fast: hold                             hold -0.295 ns          17 hold buffers; 34 nets,
                                                                    0 violations
func slow: slew, setup, hold                setup -0.720, hold      8 resized and 3 buffers
                                            +0.011 ns               (slew), 47 resized
                                                                    (setup), 3 hold buffers;
                                                                    135 nets, 0 violations
=========================================== ======================= =======================

Each round took 20 to 25 minutes, most of it in detailed routing. The final
database reads, at the functional mode's corners:

=========================================== ======================= =======================
figure                                      run 030 (sign-off)      run 031 (flow, scaled)
=========================================== ======================= =======================
setup, slow                                 -1.66 ns, TNS -373.1    -0.527 ns, TNS -12.0
hold, slow                                  -0.18 ns                +0.059 ns
hold, fast                                  -0.24 ns                +0.055 ns
=========================================== ======================= =======================

Run 031's GDS was then built (``make gds``) and the sign-off ran its slack,
clocks and electrical checks on it (``--only slack,clocks,electrical``, its
own output folder; excerpt in ``runs/031-signoff-excerpt.txt``): setup -0.5268 ns with 91 endpoints and a TNS of 11.99 ns
at the slow corner in the functional and BIST modes, the flow's figures to
the picosecond, and hold met in every mode and at every corner (worst
+0.051 ns). Clock slew at ``replay_data_out[145]`` reads 202 ps (150
allowed). Slew reads 2.42 ns at receive bank 1's ``A_BIST_ADDR[5]`` and
2.24 ns at ``A_BIST_MEN`` (0.595 ns allowed), 9 pins in every mode, and
replay bank 0's ``A_DOUT[50]`` drives 68.0 fF (64 allowed). DRC, LVS and
the other checks did not run on run 031.

The worst setup path still starts at ``decoder_out_tag[7]`` and ends at the
scrub capture. Slew at the SRAM pins is not closed: replay bank 3's
``A_DIN[36]`` reads 1.68 ns at the slow corner (0.6 ns allowed) and four
more of its data inputs up to 0.66 ns, and the flow's functional-mode report
shows receive bank 1's BIST inputs at up to 2.42 ns, whose nets are constant
in that mode (the BIST round repaired that mode's slew; its result after the
later rounds was not timed). The scan and BIST modes were not timed on the
final database in this session.

What follows
------------

* Run the whole sign-off on run 031; add rounds until setup and the SRAM
  pins' slew close, and find why the BIST nets to receive bank 1 stay slow.
* Electromigration on the Metal1 rails under the host receive clock's
  buffers north of receive bank 1.
* The clock tree stage's stray-sink and leaf rules measure straight
  distance; with no signal crossing an SRAM they should measure a path round
  the banks, as the trunk buffers' placement does.
* The antenna diodes at the SRAM pins were added in the belief that the
  SRAM's abstract has no antenna values; its LEF has them. A run without
  them would show whether they are needed.
