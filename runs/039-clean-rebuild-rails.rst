Runs 037 to 039: the rails round, and a clean rebuild on a new machine
=====================================================================

Run 037 was the whole sign-off of run 036's GDS (commit eea9f8d, whose
default rounds rebuild run 036 exactly). Run 038 added the three rounds of
commit 2762f60 (``rails`` at the fast corner, then hold at the fast corner
in the functional and scan modes) to run 036's eight round databases; the
keys of rounds 1 to 8 were rewritten for the new ECO inputs, which is the
same result since the change only adds a step that those rounds do not call.
Both were cut off when their machine was shut down: run 037 during DRC, run
038 in its eleventh round, after its rails round had moved three cells and
routed their six nets with no violation, and its tenth round had found no
hold violation at the fast corner. Nothing of either was recorded.

Run 039 rebuilt everything from a clean build folder on a new machine with
``make gds NUM_THREADS=8`` at commit 2762f60, from 09:13 to 12:53.

=========================================== ==========================================
figure                                      run 039
=========================================== ==========================================
logic cells (synthesis)                     37,049, as run 028
global route overflow                       10 without capacity, 78 on tracks, as
                                            run 030
detailed route                              0 violations; 0 after each of 11 ECO
                                            routes, 0 antenna violations
flow timing, slow (scaled extraction)       setup +0.046 ns, hold +0.055 ns
flow timing, fast                           setup +1.422 ns, hold +0.051 ns
=========================================== ==========================================

The rails round (round 9) read, in its own words::

    rails: budget 98.6 uA a section end at the fast corner, 481 rail pieces, 1697 cells
    rails: 5 section ends over the budget before the moves
    rails:   119.5 uA at the stack at (885.62, 1262.52) um, east section
    rails: clkbuf_8_149__f_core_clk_core_regs (sg13g2_buf_16, 78.4 uA) moves from (911.04, 1258.74) to (912.96, 1292.76) um
    rails: u_core.u_replay_bank1.u_sram_A_BIST_CLK_drive9213 (sg13g2_buf_8, 46.8 uA) moves from (803.52, 884.52) to (796.32, 895.86) um
    rails: clkbuf_8_145__f_core_clk_core_regs (sg13g2_buf_16, 67.2 uA) moves from (808.80, 1258.74) to (823.20, 1273.86) um
    rails: 0 section ends over the budget after the moves

the same moves as the session probe on run 036's database and run 038, so
the clean rebuild repeats the earlier runs at eight threads.

The whole sign-off of run 039 (``signoff run signoff/orizaba.toml -j 14
--record``, signoff 1.6d, 14:16 to 15:17, DRC 58 minutes) ended
``SIGNOFF OPEN``: 27 checks pass, DRC, LVS, antennas, electrical, slack
(setup +0.0464 ns, hold +0.0508 ns), clocks, IR and power among them; the
two open items are the top-layer rule's ``tool:`` row and the scrub goal
whose locked limit misstates the specification (both in
``signoff/pending``). Excerpt in ``039-signoff-excerpt.txt``. Our own checks
(``make own-checks``) all passed on it::

    PASS electromigration: worst 0.874 of 70% of the 125 C limit at 1.25 times the current (Metal1), 0 segments or vias over, 0 errors
    PASS utilization: 52.0% over the L (52 +- 1) with the 745325 um2 of synthesized cells that sized it; 59.7% with the final 57831 cells of 938308 um2
    PASS routing_layers: 0 signal wires or vias above Metal5 in 56794 nets and 894171 segments

Electromigration went from 1.265 (run 034, 4 Metal1 segments over) to 0.874
with no segment over, and the replay bank 3 data input that missed its slew
limit in run 034 no longer does (the sizeup round). The layout picture in
``doc/`` was redrawn from run 039's GDS; the IR map was not redrawn this
session (the drawing script needs OpenROAD's Python, which the session ran
out of time to set up) and is still run 034's.
