Runs 079 to 082: antenna diodes at the SRAMs, judged on the GDS
================================================================

Measured on the GDS with the SRAMs' own layout and a driver counted only
from the metal that joins it, the layout of commit df22c0b (run 075's chip)
breaks the kit's antenna rule at SRAM inputs, receive bank 1's the worst.
The sign-off's antenna check, OpenROAD's ``check_antennas``, passed it (run
075). The kit's own antenna deck was not run on it.

These runs rebuilt that layout to measure it with our own check
``antenna_strict`` (commits ffd5f91 and 8580c41), then laid the chip out
with an antenna diode beside each SRAM input and beside each gate that an
SRAM output drives (commits ef6460d and 26d89d7, ``sram_diodes.tcl``).

Run 079: the layout of df22c0b
------------------------------

A clone of df22c0b with an empty build folder ran ``make gds
NUM_THREADS=8`` from 10:06 on 2026-12-26; its global-route stage was started
again at 10:32, when the make that drove it was stopped by mistake, and it
reached the GDS at 12:09. Its figures are run 075's: routed database before
the ECO rounds at setup +0.089 ns and hold -0.318 ns (slow) and -0.232 ns
(fast) on the flow's extraction, and after the rounds setup +0.214 ns and
hold +0.071 ns (fast corner), so it is run 075's layout.

``tests/layout/antenna_strict.sh`` on its GDS (4 threads, 12:09 to 12:31)
failed: 36 items, 8 gates over the limit, all of them inside the SRAMs:

=================== ============ =========================================
rule                ratio        gates (two each, at um)
=================== ============ =========================================
Ant.b_Metal4        261.6        (794.8, 1201.3) in receive bank 1
Ant.b_Metal3        212.5        (817.8, 1973.0) in receive bank 0
Ant.b_Metal3        207.6        (1134.5, 615.8) in replay bank 1
Ant.b_Metal4        201.4        (817.8, 1209.7) in receive bank 1
=================== ============ =========================================

The report gives gates, not nets; each row is two gates 1.6 to 2.0 um
apart with the same ratio.

Run 080: diodes at the SRAMs
----------------------------

A clone of 26d89d7 with a copy of run 079's stages up to the clock tree
(their inputs are unchanged) ran ``make gds NUM_THREADS=8`` from 10:32 to
12:16 beside run 079: the global-route stage and every stage after it ran.

* Global-route stage: 1,692 diodes at SRAM inputs and 384 at gates that SRAM
  outputs drive, placed before the first route and legalized (largest move
  35.7 um in the first attempt); 0 of either without a diode within 50 um.
  Global routes without overflow (0 and 0). The stage's timing on the global
  routes read setup -1.79 ns and hold -0.42 ns at the slow corner (run 079:
  -1.69 and -0.37 ns), where the routed database reads better.
* Route: antenna repair rounds found 20 nets and then 1 over the rule
  (run 079: 17), then 0; 0 routing violations.
* Routed database before the ECO rounds: setup +0.06 ns at the slow corner
  (run 079: +0.089); hold -0.50 ns at the slow corner and -0.29 ns at the
  fast corner (run 079: -0.318 and -0.232), at receive bank 1's
  ``A_BIST_DIN`` and ``A_BIST_ADDR`` pins and the scrub capture registers.
* ECO rounds: round 1 placed 67 diodes at SRAM inputs that its repairs had
  left without a diode within 50 um, and 2 at gates that SRAM outputs
  drive; rounds 2 to 5 placed 8 each, at eight inputs of replay
  bank 2 that round 1 had also served (``A_DIN[0]`` to
  ``A_DIN[2]``, ``A_BM[0]``, ``A_BIST_DIN[0]``, ``A_BIST_DIN[1]``,
  ``A_BIST_BM[0]``, ``A_BIST_BM[1]``), whose diodes legalization puts over
  50 um from the pins at the bank's west end (43 to 66 um north of them on
  the four nets read), so each of those pins ends with six diodes. Round 1 56 hold buffers,
  round 3 (fast) 163, round 4 (scan) 4; 0 routing violations after each.
* Final stage (flow extraction): setup +0.285 ns and hold +0.206 ns at the
  slow corner, hold +0.070 ns at the fast corner. The final report counts 8
  of 1,692 SRAM inputs without a diode within 50 um (those eight) and 0 of
  384 gates.

The first ``antenna_strict`` on run 080's GDS wrote no report, since
KLayout read the relative report path from the layout's folder, and the
check failed on it (no figure was taken; 8580c41 makes the paths absolute).
Run again (12:43 to 13:05) it failed on one net:

=================== ============ =========================================
rule                ratio        gates (two, at um)
=================== ============ =========================================
Ant.b_Metal3        200.4        (888.3, 537.6), an input of ``_45894_``
                                 (``sg13g2_and3_1``)
=================== ============ =========================================

No SRAM gate is over a limit. The one left is a standard-cell net: its
Metal3 ratio is 191.6 before the driver joins it on Metal4, and
``check_antennas`` passed it after the route and after each ECO route.

Sign-off of run 080 (``signoff run signoff/orizaba.toml -j 8 --out
build/signoff/orizaba``, 12:17 to 12:57):
``SIGNOFF FAIL orizaba (not signed off): 28 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults``.
Every check passes but ``record`` and the ``tool:`` row: the recorded
figures were run 075's, and ``excepted_endpoints`` read 4,186 against the
4,184 recorded. Electrical 28 of 28, clocks 33 of 33 (port skew at most
0.176 ns, 0.578 ns in the scan mode; clock slew 62.5 ps), slack 60 of 60
(setup +0.28529 ns, hold +0.070233 ns), DRC 3 of 3 with no waiver, LVS 24 of
24, IR drop VSS 0.596% and VDD 0.503%, power 111.52 mW, die 2420 um.

``make own-checks`` on run 080's build (12:58 to 13:29, beside run 081):
10 of 11 pass, and ``antenna_strict`` fails as above (200.4 against 200).
Electromigration 0.832 of its limit (run 075: 0.757), utilization 52.1% over
the L (60.3% with the final 58,208 cells), voted copies 68.0 um apart,
decoder latency 24 cycles, 16 chains of 409 to 422 flops in the shift
simulation, memory BIST after 2,571 cycles, scan capture +0.452/+0.206 ns
(slow), 0 of 843,358 signal segments above Metal5.

Run 081: the figures recorded
-----------------------------

``signoff run signoff/orizaba.toml -j 8 --record --out
build/signoff/orizaba-record`` on run 080's build (12:58 to 13:40):
``SIGNOFF OPEN orizaba (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record``,
every figure as in run 080's sign-off. Its 20 figures replace run 075's in
``runs/signoff.csv``: cell area 953,050 um2 (940,832), wire length
4.0986e+06 um (4.07455e+06), setup slack +0.285289 ns (+0.21425), hold slack
+0.070233 ns (+0.071079), power 111.518 mW (111.442), timed endpoints 48,393
(48,392) and excepted endpoints 4,186 (4,184); the rest are unchanged.
``runs/081-signoff-excerpt.txt`` holds its output and run 080's own checks.

Run 082: a second sign-off against the recorded figures
-------------------------------------------------------

``signoff run signoff/orizaba.toml -j 8 --out build/signoff/orizaba-compare``
on run 080's build, with run 081's figures in ``runs/signoff.csv`` (13:40 to
14:20):
``SIGNOFF OPEN orizaba (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults``,
with ``record`` passing 22 of 22 and every other check as in run 081.
