Sixth pass: runs 032 to 034, ECO rounds on run 030's routed database
=====================================================================

Runs 032 to 034 started from run 030's routed database (the route stage of
commits ec6984e and 2a00c22, RTL of commit 0a55062, eight threads), copied
with its earlier stages into a new build folder, and changed only the final
stage: the ECO rounds, then the final database, its timing and the GDS. They
aimed at what run 031 left open:

* setup -0.527 ns (91 endpoints), from ``decoder_out_tag[7]`` into the scrub
  capture registers;
* 2.42 ns of slew at receive bank 1's BIST inputs (0.595 ns allowed);
* 202 ps of clock slew at ``replay_data_out[145]`` (150 ps allowed);
* slew at a few SRAM data inputs (0.61 to 0.66 ns) and 68 fF on replay
  bank 0's ``A_DOUT[50]`` (64 fF allowed).

Diagnosis
---------

Setup. Run 031's last round read +0.051 ns in its session and -0.527 ns once
routed and extracted, a gap of 0.58 ns. The round reads the extraction and
nothing else; a net that repair changes (a resized driver, a new buffer)
has its parasitics invalidated, and with no estimate set up they are
replaced by none::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

Repair then judged the nets it had touched as bare pins. Estimating from
placement before reading the extraction stopped ``insert_buffer`` with
``EST-0104 inconsistent parasitics state``, so each repair now runs in two
passes with the extraction read again between them (commit b4104d7). In run
033's fourth round this showed the size of the error: the first pass
reported -0.119 ns and read -0.482 ns once the extraction was back; the
second reported -0.294 and read -0.332 ns.

BIST slew. ``A_BIST_ADDR[5]`` of receive bank 1 was driven by ``wire11622``
at (481.9, 956.3) um, south of the bank (x 420 to 1205 um, y 1128 to
1247 um, mirrored, pins on its north edge). The routed wire ran west to
x = 323 um, east along y = 745 um to x = 2002 um and back west along
y = 1377 um to the pin: 4.05 mm on its shortest path to the pin, 0.62 pF in
the sign-off's extraction, for 893 um of Manhattan distance. Repair buffers
along Steiner trees, which cross the SRAMs; the router may not cross an SRAM
on Metal2 to Metal5 and took the net round the SRAM row.

Clock slew. The same holds for one register: the clock tree stage hung
``replay_data_out[145]`` on a leaf 320 um away in a straight line and
1,032 um along its wire.

Changes
-------

* ``eco_detours.py`` reads each routed wire as a graph and plans
  ``sg13g2_buf_8`` repeaters every 900 um along the shortest wire paths
  (commit b4104d7), and moves a register off a leaf clock net whose wire to
  it is over twice the straight distance and over 200 um.
* The skew step (commit 701582d) puts three buffers between a leaf clock
  net and the clock pins of registers that end a failing path while every
  path out of them has 1 ns to spare.
* The sramnets step (commit 2b96928) puts repeaters on nets into an SRAM
  whose routed path exceeds 1,200 um, and 20 um from the pin of SRAM outputs
  with 200 um of wire or more.
* Each round's database keeps a content key, so that rounds appended to
  ``ECO_ROUNDS`` start from the last unchanged one.

Run 032 (stopped)
-----------------

The detours step at ``DETOUR_MIN_PATH_UM`` 1,200 um planned 300 repeaters
on about 250 nets and moved the one clock sink. The first round's detailed
route went from 11,531 violations to 76 and then wandered between 123 and
194, all Metal4 shorts::

    [INFO DRT-0199]   Number of violations = 76.
    Viol/Layer      Metal4
    Metal Spacing        3
    Short               73

It was stopped in its 20th iteration, after 40 minutes. The threshold is now
2,500 um, which takes the three BIST nets to receive bank 1 (3.6 to 4.1 mm)
and nothing else.

Run 033
-------

Run 033 ran the four default rounds of commit b4104d7 (``make gds``, eight
threads; the round databases are named ``eco1_bist_slow`` to
``eco4_func_slow``). Its figures are the flow's, on parasitics scaled as the
sign-off scales them.

=========================================== ==========================================
round                                       before (scaled RC), repair, routing
=========================================== ==========================================
1 bist slow: detours, design                setup -1.015 ns, hold -0.127 ns; 14
                                            repeaters on 3 nets, one clock sink moved;
                                            116 resized, 65 buffers; 552 nets
                                            rerouted, 2,677 violations to 0; 11
                                            antenna nets, then 0
2 func fast: hold                           hold -0.165 ns; 19 hold buffers; 0
                                            violations
3 scan fast: hold                           hold -0.298 ns; 17 hold buffers; 0
                                            violations, one antenna net, then 0
4 func slow: design, setup, hold            setup -0.742 ns, TNS -52.7; setup passes
                                            read -0.119 then -0.482 ns, -0.294 then
                                            -0.332 ns (extraction read again); 81
                                            resized, no buffer; 2 hold buffers; 0
                                            violations
final, slow                                 setup -0.259 ns, TNS -1.36, hold +0.058
final, fast                                 hold +0.049 ns
=========================================== ==========================================

Its sign-off (``signoff run signoff/orizaba.toml -j 7 --record``) was
stopped during DRC, after 42 minutes, once run 034 was ahead; nothing of it
was recorded. Of the checks that had ended, 23 passed (LVS, antennas,
parasitics, IR, power, mutants and the RTL checks among them). Setup read
-0.259 ns over 18 endpoints (``u_lane2/copy[1]`` to ``u_host.granted[6]``),
hold was met everywhere, and the clock check failed only on its stale
pending row: ``replay_data_out[145]``'s clock slew had gone. Receive bank 1's
BIST inputs were within the limit; five SRAM data inputs still read up to
0.658 ns of slew at the slow corner, and replay bank 0's ``A_DOUT[50]``
67.95 fF.

The scrub capture registers were clocked 0.6 ns ahead of the decoder's output
registers that launch into them, while every path out of them had 2.86 ns to
spare; setup repair, which by then only resized, stopped at -0.33 ns. Of the
five slow data inputs, replay bank 3's ``A_DIN[39]`` and ``A_DIN[28]`` were
on nets of 1.46 and 1.15 mm of routed path, under the detours step's
2,500 um, and ``A_DOUT[50]`` drove 267 um of wire.

Run 034
-------

Run 034 took run 033's four round databases, copied into a new build
folder, and ran the three rounds that commits 701582d and 2b96928 add
(``make gds``, eight threads). The round keys of the first four rounds were
written by hand with the later scripts' hash: those rounds' steps are the
same code in both, and the detours plan that the later planner writes for
run 030's routed database is identical, line for line, to the one that run
033's first round used. A build from a clean checkout runs all seven rounds.

=========================================== ==========================================
round                                       before (scaled RC), repair, routing
=========================================== ==========================================
5 func slow: sramnets, skew, setup, hold    setup -0.259 ns, TNS -1.36; 45 repeaters
                                            (23 nets into SRAMs, 22 SRAM outputs); 17
                                            clock pins on 13 leaf nets delayed; setup
                                            passes read +0.021 and +0.051 ns; 11
                                            resized; 165 nets rerouted, 1,060
                                            violations to 0; one antenna diode
6 func fast: hold                           hold +0.003 ns; 12 hold buffers (margin
                                            0.05 ns); 0 violations
7 scan fast: hold                           hold +0.051 ns; nothing changed
final, slow                                 setup +0.046 ns, hold +0.059 ns
final, fast                                 setup +1.423 ns, hold +0.051 ns
=========================================== ==========================================

The sign-off's slack, clocks and electrical checks, run first on their own
(``--only slack,clocks,electrical``), read the same figures: setup +0.046 ns,
hold +0.051 ns, and every clock pin within its slew; slack and clocks failed
only on their stale pending rows, which were then taken out. One SRAM input
remains over its slew limit at the slow corner, replay bank 3's
``A_DIN[28]`` at 0.6275 ns (0.5952 allowed): its net runs 1,146 um from a
``sg13g2_buf_4``, under the sramnets step's 1,200 um.

Run 034 had the whole sign-off (``signoff run signoff/orizaba.toml -j 14
--record``; the slack and clock rows had been taken out of
``signoff/pending`` after the run of those checks alone). Its excerpt is in
``runs/034-signoff-excerpt.txt`` and its figures in ``runs/signoff.csv``.
Its verdict::

    SIGNOFF OPEN orizaba (not signed off): 26 passed; open: routing, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

=========================================== ======================= =======================
sign-off item                               run 030                 run 034
=========================================== ======================= =======================
setup, func and bist slow                   -1.66 ns, 821 endpoints +0.046 ns
hold, worst                                 -0.24 ns (fast)         +0.051 ns
clock slew                                  185 ps at one pin       met
slew, worst                                 0.66 ns                 0.6275 ns (replay bank 3
                                                                    A_DIN[28]), 1 pin
capacitance, worst                          88.8 fF                 met
DRC                                         clean (93 min)          clean (63 min at 14 jobs)
LVS, antennas, parasitics                   pass                    pass
IR drop VSS / VDD                           0.61% / 0.58%           0.61% / 0.58%
power                                       114.4 mW                114.5 mW
=========================================== ======================= =======================

The routing check's one open item is again the ``tool:`` row of the
top-layer rule (the 47 bond-pad pins on TopMetal2, with signoff 1.6d); the
goals check's is the scrub-pass limit that the lock states at width 32.

Our own checks
~~~~~~~~~~~~~~

``make own-checks`` on run 034: scan shift (16 chains, 405 to 416 flops),
memory BIST (2,571 cycles, alarm low) and four-state reset simulations of the
final netlist, utilization (52.0% over the L; 59.7% with the final 57,826
cells of 938,054 um2), voted-copy spacing (60.5 um), decoder latency (24
cycles at width 32) and routing layers (0 of 894,301 segments above Metal5)
pass. Electromigration fails: worst 1.265 on four Metal1 segments (run 030:
1.318 on 14), the worst still at (953.9, 1262.5) um on the VSS rail of the
first row north of receive bank 1. The sign-off's per-instance power of run
030 puts about 86 uA each on the two ``core_clk`` ``sg13g2_buf_16`` leaf
drivers ``clkbuf_8_149__f`` and ``clkbuf_8_151__f`` in that row, which share
the rail section between the strap via stacks at x = 885.6 and 961.2 um with
two host receive clock buffers. In run 030's currents the 0.26 um segments that the check flags
carry up to 162 uA where their neighbours carry under 1 uA. On run 031's
database 78 pairs of ``sg13g2_buf_16`` clock buffers stood within 75.6 um of
each other on rows that share a rail. Spreading such buffers in the clock
tree stage, or denser via stacks on the rows that border an SRAM, is for the
next pass; neither was tried here.

Run 035 (probe)
---------------

Run 035 appended one round, ``func:slow:design+hold``, to run 034's seven on
the make command line (the round keys took the first seven from run 034's
databases unchanged). Electrical repair found 115 slew violations against
its 20% margin and reported 114 nets repaired, with 2 cells resized and one
buffer; the final database still read 0.63 ns at replay bank 3's
``A_DIN[28]`` (flow, slow corner). A net that repair looks at loses its
extracted parasitics first (``EST-0027``), so the net then shows no
violation and counts as repaired unchanged. In a session on run 034's final
database with its slow extraction, ``replace_cell`` of the net's driver
``wire8918`` from ``sg13g2_buf_4`` to ``sg13g2_buf_8`` gave 0.413 ns at the
pin on the same wires, and ``sg13g2_buf_16`` 0.337 ns. Run 035 is not
adopted. The ``sizeup`` step that came of it sizes such drivers up against
the extraction; in a session on run 034's final database it sized
``wire8918`` up to ``sg13g2_buf_8`` and left no pin over its limit. Its first
routed round, run 036 below, stopped once on a port among the violators
(``STA-2201``), which the step now leaves out (commit bd6820d).

Run 036 (probe)
---------------

Run 036 appended ``func:slow:sizeup+hold`` to run 034's seven rounds on the
make command line, with the round keys of the first seven written by hand
for the later script, whose new step those rounds do not use. The step sized
18 drivers up (``wire8918`` to ``sg13g2_buf_8``, ``wire9009`` to
``sg13g2_buf_16``, and voted-copy and fanout buffers), against the ECO
session's own 0.75 ns slew cap as well as the pins' limits; 135 pins stayed
over that cap, none over a limit that the sign-off judges. The 36 changed
nets routed to 0 violations, with three antenna nets repaired in one round.
The flow read setup +0.045 ns, hold +0.054 ns slow and +0.051 ns fast, and
no electrical miss. The sign-off's slack, clocks and electrical checks alone
(``--only slack,clocks,electrical``) read::

    FAIL  electrical   28 of 29 items passed, 108 s
            fail pending/*: nothing fails under the pending row orizaba:electrical: remove the row
    PASS  slack        60 of 60 items passed, 108 s
    PASS  clocks       33 of 33 items passed, 211 s
    figures: period_ns=7.5 setup_slack_ns=0.044935 hold_slack_ns=0.050835

so the last SRAM pin is within its limit. DRC, LVS and the other checks were
not run on run 036, and the round is not in the default ``ECO_ROUNDS``: the
default flow builds run 034, whose whole sign-off is the recorded one.
