Run 038: sign-off of release 2.2, the clock-gated part
======================================================

Commit a05c093, ``make signoff-2.2 THREADS=8`` from a fresh clone with an empty build folder: the gated copy with the repair, synthesis, the layout with the third ECO round (run 037) to the filled and sealed GDS (451 s), the final DEF against derivative/release_2_2_def.sha256 (matched), ``signoff run signoff/pgtrv_chip_l4_lp.toml -j 8 --record`` (5,315 s, with a CI run and a rebuild of both final DEFs beside it), then the project's own scripts on the final layout.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 37 s
   PASS  placement    3 of 3 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  bench        16 of 16 items passed, 127 s
   PASS  crossings    15 of 15 items passed, 144 s
   PASS  antenna      1 of 1 items passed, 178 s
   PASS  grid         11 of 11 items passed, 195 s
   PASS  parasitics   3 of 3 items passed, 578 s
   PASS  electrical   28 of 28 items passed, 580 s
   PASS  corners      15 of 15 items passed, 596 s
   PASS  slack        60 of 60 items passed, 596 s
   PASS  coverage     3 of 3 items passed, 601 s
   PASS  routing      6 of 6 items passed, 607 s
   PASS  rtl          7 of 7 items passed, 682 s
   PASS  macros       11 of 11 items passed, 731 s
   PASS  constrained  26 of 26 items passed, 1054 s
   PASS  clocks       27 of 27 items passed, 1054 s
   PASS  sdc          34 of 34 items passed, 1054 s
   PASS  exceptions   3 of 3 items passed, 1054 s
   PASS  power        5 of 5 items passed, 1058 s
   PASS  ir           2 of 2 items passed, 2116 s
   PASS  lvs          23 of 23 items passed, 3161 s
   PASS  drc          3 of 3 items passed, 4649 s
   PASS  gatesim      22 of 22 items passed, 5056 s
   PASS  mutants      2 of 2 items passed, 5252 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 54 s
   SIGNOFF PASS pgtrv_chip_l4_lp: 30 passed; not applicable: frozen, rebuilt, levels, record

The electrical check that failed in run 037 passes: 28 of 28, with only the eight listed pad pins that face the board left unjudged, as before. The bench and gate-level simulation ran the repaired bench on the RTL, the synthesized and the routed netlists. The goals check held power to the level's goal of 55 mW (44.503 mW) and the die to 7.74e6 um2.

::

   signoff step layout: passed in 451 s
   signoff step signoff-run: passed in 5315 s
   signoff step scan-sim-final: passed in 171 s
   signoff step check-floorplan-final: passed in 7 s
   signoff step check-scan-doc: passed in 0 s
   signoff step check-tm2: passed in 76 s
   signoff step check-macro-slack: passed in 7 s
   signoff step reset-sim: passed in 1 s
   signoff step check-views: passed in 16 s
   signoff step check-views-cases: passed in 9 s
   signoff step check-floorplan-release-table: passed in 9 s
   signoff step check-spare-list-cases: passed in 6 s
   signoff step l4-lp-gate-list: passed in 624 s
   signoff step check-gate-list-cases: passed in 1 s
   signoff: 14 passed, 0 failed

The whole command took 111 min 33 s.

Figures against release 2.1 (run 032):

==========================================  ========================  ============================
Figure                                      Release 2.1 (032)         Release 2.2 (038)
==========================================  ========================  ============================
setup, slow, func and bist / shift          +0.647 / +3.204 ns        +0.544 / +1.611 ns
hold, fast, func and bist / shift           +0.128 / +0.107 ns        +0.131 / +0.112 ns
macro path, worse of nominal and scaled     +0.763 ns                 +0.827 ns (+0.850 nominal)
clock pin slew, typical                     118.6 ps                  119.7 ps
clock skew, slow (sign-off)                 0.63 ns                   0.369 ns
synthesized cells                           37,356                    37,424
placed cells, utilization                   51,028, 51.7%             50,128, 51.5%
wire, Metal2 to Metal5                      4.86 m                    4.63 m
static IR drop VDD / VSS                    0.24% / 0.20%             0.23% / 0.19%
power, workload, typical (estimate)         44.94 mW                  44.50 mW
mutants, all / control                      28 of 30 / 19 of 20       28 of 30 / 18 of 20
DRC markers, LVS, gatesim                   0, 23 of 23, 22 of 22     0, 23 of 23, 22 of 22
==========================================  ========================  ============================

Power split (mW): clock tree 7.02, sequential 15.67, combinational 1.70, macros 12.76, pads 7.36. The layout's own reports on the same final database: clk skew 278 ps over all its flip-flops at the slow corner (run 030 had 581 ps, from a gate that its ECO had buffered), gate leads 0.36 to 1.25 ns (median 0.56 ns), worst gate enable +0.679 ns by the flow's extraction, 1,634 of 2,247 tree buffers below a gate, 1,748 hold cells with 118 on 112 of the 544 frame word paths, and the router's noise estimate flagging 15 reset tree nets.

Mutants that survive: 0, 23, 96 and 105 of its draws, the same four faults as on release 1.2 (run 036) under this draw's numbers.

Not run: ``signoff run --release`` on this build.
