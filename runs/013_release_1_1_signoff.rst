Run 013: release 1.1 sign-off, SIGNOFF PASS
===========================================

Commit a67c3de (release 1.1), ``make signoff THREADS=8`` from a fresh clone with an empty build folder. The layout step (10 min 10 s) rebuilt the release 1.0 database to its final DEF, checked it against eco/release_1_0_def.sha256 (``build/flow/pgtrv_chip.def: OK``), synthesized the release RTL again to write its choices (the netlist equal to the released one byte for byte), synthesized the patched RTL, ran the ECO stage and the final stage, and built the ECO's GDS with seal ring, bond pads and fill. Then ``signoff run signoff/pgtrv_chip_eco1.toml -j 8 --record`` (1 h 36 min) and the project's own scripts on the ECO's layout (5 min). All three modes at the slow, typical and fast corners.

The ECO stage gave the same layout as run 012's last try: the final DEF has the sha256 9da6365c...0decd in both, and its figures are the same (584 cells added, 219 removed, none resized or moved, 1,095 nets routed again by the stage's count).

An attempt just before, at commit 0b379b3, stopped in the sign-off step: the layout targets did not write build/eco1/design.json, which the ECO's netlist no longer needed, and every check failed on the missing file. Commit a67c3de makes ``make eco1`` write it; nothing else changed.

Verdict of the sign-off command (the last lines; every check passed):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 408 s
   PASS  power        5 of 5 items passed, 970 s
   PASS  rtl          7 of 7 items passed, 1071 s
   PASS  ir           2 of 2 items passed, 1313 s
   PASS  lvs          23 of 23 items passed, 2138 s
   PASS  gatesim      22 of 22 items passed, 2712 s
   PASS  routing      6 of 6 items passed, 2823 s
   PASS  mutants      2 of 2 items passed, 3373 s
   PASS  drc          3 of 3 items passed, 5723 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 44 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pgtrv_chip_eco1: 31 passed; not applicable: rebuilt, levels, record

The three checks not applicable have nothing to judge: no view is listed for rebuilding, the chip has no hardened partition, and ``--record`` wrote the figures to runs/signoff.csv instead of comparing them. The frozen check compared the ECO's layout with the release 1.0 final DEF: ports, pins, pin order, outline, placement and clock tree unchanged, but for the 219 swept cells and the two new registers that the configuration lists. The project's own scripts then passed, 10 of 10 with the layout step:

.. code-block:: text

   signoff step scan-sim-final: passed in 195 s
   signoff step check-floorplan-final: passed in 9 s
   signoff step check-scan-doc: passed in 0 s
   signoff step check-tm2: passed in 79 s
   signoff step check-macro-slack: passed in 2 s
   signoff step reset-sim: passed in 1 s
   signoff step check-views: passed in 18 s
   signoff step check-views-cases: passed in 9 s
   signoff: 10 passed, 0 failed

=================================  =================================================  ===========================
Figure                             Run 013 (release 1.1)                              Run 011 (release 1.0)
=================================  =================================================  ===========================
setup slack, slow corner           +0.690 ns func and bist, +1.963 ns shift           +1.014, +1.990
hold slack, fast corner            +0.135 ns func and bist, +0.085 ns shift           +0.125, +0.083
clock pin slew, typical            115 ps (limit 150 ps); skew 0.35 ns                121 ps; 0.36 ns
macro read path setup slack        +1.013 ns (limit 0.5 ns), func, slow               +1.013 ns
static IR drop                     VDD 0.38% (4.6 mV), VSS 0.29% (3.5 mV)             the same
power (workload, typical)          69.2 mW, 13.1 mW of it in the macros               69.1 mW
synthesized standard cells         43,875 (sign-off's count, patched netlist)         43,849
placed cells                       53,169, 949,886 um2, 50.9% of a 2,056.32 um core   52,804, 946,607 um2, 50.8%
die                                2,782.08 um square, 7.740 mm2 (goal at most 7.74)  the same
ECO                                584 cells added, 219 removed, 0 resized, 0 moved,
                                   2,165 nets rerouted (goals 730, 2,700, 0 moved)
wire length                        4.02 m on Metal2 to Metal5, 0 router violations    3.93 m
DRC, LVS                           0 markers, extra rules included; 23 of 23          the same
bench                              11 runs; result after 32,842 cycles (limit         10 runs; the same figures
                                   33,368), BIST 14,166 cycles, fit lanes 2
coverage                           99.6% of lines, 99.2% of branches                  the same
mutants                            27 of 30 (90%), 18 of 20 control (90%)             28 of 30, 19 of 20
gate-level simulation              22 of 22                                           20 of 20
scan chains                        2,185, 2,184, 2,185, 2,186; shift 64 of 64         2,184 to 2,185; 64 of 64
TopMetal2 spacing                  0 misses, closest 5.000 um                         the same
hand-off views                     37 of 37 checks; damaged copies fail               the same
=================================  =================================================  ===========================

The worst setup path of func and bist at the slow corner is a release path whose end the ECO rebuilt, held_frame[18] to armed/D. Against release 1.0 the setup slack fell by 0.32 ns: the cones of the nine changed registers were added whole from the patched netlist, and their read multiplexers take inputs from across the die where the placer had spread the old ones.

The sign-off command's notes, which say what a check left out or estimated:

- bench: the runs took 44 s in all, over the 40 s that slows gatesim and mutants (a note, not a failure).
- antenna: not checked, for want of ANTENNAGATEAREA in the LEF, on the inputs of sg13g2_IOPadOut16mA.
- crossings: scan_en is taken as 0, so paths along the scan chains are not searched; an input that the SDC times against a clock is taken as synchronous unless a crossing entry names it; rst_n is listed with a reason and not verified (scheme other, shift mode); structure only, so Gray coding, pulse widths and data stability are left to the bench.
- electrical: the eight output pad pins face the board; their load is held to their delay tables' range, and their slew is not judged.
- equiv and rtl: compared only with scan_en = 0. rtl is not a full proof: 308 of 28,612 compare points (the fit lanes' product registers) rest on 64 random runs of 20,000 cycles.
- corners: the extraction rules are nominal only; the max and min RC corners are their capacitance times 1.12 and 0.88.
- constrained: interlock, rst_n and spot are timed by set_max_delay alone, with no port budget. exceptions: paths through the arcs disabled at constraints/pgtrv_chip.sdc line 197 are not timed.
- coverage: one point in constant functions, or in code that constants switch off, is not counted.
- frozen: the exceptions allow 219 placement changes (the swept cells) and 2 clock tree changes (the new registers).
- power: activity comes from a run without cell delays, so glitch power is left out.
- ir: the pads' own current is left out; IOVDD and IOVSS are not analysed, since they feed no logic cell or macro; static, with ideal supplies at the five TopMetal2 pin shapes of each rail at its pads.
- lvs and drc: the SRAM macros and the kit's pad and filler cells are black boxes, not checked inside.
- routing: the router's checker skips some LEF58_ENCLOSURE rules of the LEF; nets with a non-default rule were held to the LEF's spacing, not to that rule's.

Five mutants survived the draw (27 of 30 caught, 2 proved equivalent; 18 of 20 in the control draw, 1 equivalent). None lies in the code that ECO 1 changed:

- 1 (mbist.sv:114, port A repeating port B's BIST operations) and 96 (mbist.sv:146, one bit of a recorded BIST fail address) act only on a failing macro, as in release 1.0.
- 27 (ring_regs.sv:394, the histogram read acknowledge held high) changes nothing at the pins, as in release 1.0.
- 28 (ring_regs.sv:240, address bit 2 stuck at 0 in one slice of the SPOT_COUNT read) returns the count with bits 7:2 cleared. Every SPOT_COUNT value the bench checked was below 4. Commit 5477f70, after this run, adds a read after the five spots of the channels run, and run 014 catches the mutant.
- 107 (rf_tracker.sv:146, the divider's accept held low in the remainder update) was proved equivalent by run 011's mutant check; here its proof did not finish, and it counts as a survivor.

Not run here: the four-lane build, which CI simulates (``make bench-four-lanes``) but no run lays out; the protocol models (``make model``), which run outside ``make signoff``; ``make signoff-1.0``, whose configuration now includes a shared part (a partial run of lock, design, bench, structure and placement on the release 1.0 layout passed, and its scan description check passed against runs/011_scan.rst).

``signoff run --release`` ran afterwards on this build and passed (run 015).
