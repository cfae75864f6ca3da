Run 011: release sign-off, SIGNOFF PASS
=======================================

Commit c3ca05c (release 1.0), ``make signoff THREADS=8`` from a fresh clone with an empty build folder: synthesis, the layout to the filled and sealed GDS (11 min 36 s), ``signoff run signoff/pgtrv_chip.toml -j 8 --record`` (1 h 59 min), then the project's own scripts (7 min). All three modes at the slow, typical and fast corners, on the two-lane layout at the 2,782.08 um die. The layout is the one of run 010 after its ECO; the flow repeats it exactly at 8 threads (the ECO's figures and items are identical).

Verdict of the sign-off command:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7086 s
   PASS  lvs          23 of 23 items passed, 2671 s
   PASS  slack        60 of 60 items passed, 556 s
   PASS  clocks       27 of 27 items passed, 1055 s
   PASS  mutants      2 of 2 items passed, 3883 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pgtrv_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

The four checks not applicable have nothing to judge: no view is frozen or listed for rebuilding, the chip has no hardened partition, and ``--record`` wrote the figures to runs/signoff.csv instead of comparing them. The project's own scripts then passed, 10 of 10 with the layout step:

.. code-block:: text

   signoff step scan-sim-final: passed in 239 s
   signoff step check-floorplan-final: passed in 18 s
   signoff step check-scan-doc: passed in 0 s
   signoff step check-tm2: passed in 120 s
   signoff step check-macro-slack: passed in 2 s
   signoff step reset-sim: passed in 1 s
   signoff step check-views: passed in 24 s
   signoff step check-views-cases: passed in 13 s
   signoff: 10 passed, 0 failed

=================================  =================================================
Figure                             Run 011
=================================  =================================================
setup slack, slow corner           +1.014 ns func and bist, +1.990 ns shift
hold slack, fast corner            +0.125 ns func and bist, +0.083 ns shift
hold slack, typical and slow       +0.169 ns and +0.304 ns (shift, the worst mode)
clock pin slew, typical            121 ps (limit 150 ps); skew 0.36 ns
macro read path setup slack        +1.013 ns (limit 0.5 ns), func, slow
static IR drop                     VDD 0.38% (4.6 mV), VSS 0.29% (3.5 mV)
power (workload, typical)          69.1 mW, 13.1 mW of it in the macros
synthesized standard cells         43,849 (sign-off's count)
placed cells                       52,804, 946,607 um2, 50.8% of a 2,056.32 um core
die                                2,782.08 um square, 7.740 mm2 (goal at most 7.91)
wire length                        3.93 m on Metal2 to Metal5, 0 router violations
DRC, LVS                           0 markers, extra rules included; 23 of 23
bench                              result after 32,842 cycles (limit 33,368),
                                   BIST 14,166 cycles (limit 25,000), fit lanes 2
coverage                           99.6% of lines, 99.2% of branches
mutants                            28 of 30 (93.3%), 19 of 20 control (95%)
gate-level simulation              20 of 20
scan chains                        2,185, 2,184, 2,185, 2,184; shift 64 of 64
TopMetal2 spacing                  0 misses, closest 5.000 um
hand-off views                     37 of 37 checks; damaged copies fail
=================================  =================================================

Against run 007, the last whole run with four lanes at the larger die, setup slack fell from +1.092 to +1.014 ns and power from 72.2 to 69.1 mW, and the die area fell by 8.2%. The result now comes 526 cycles before its deadline, against 500 with four lanes.

The bench's runs took 47 s together inside this run, over the 40 s that sign-off suggests; the note is not a failure, and on a quiet machine they take about 38 s. The three surviving mutants and the other weaknesses are listed in the README. Not run here: the four-lane build, which CI simulates (``make bench-four-lanes``) but no run lays out, and the protocol models (``make model``), which run outside ``make signoff``.
