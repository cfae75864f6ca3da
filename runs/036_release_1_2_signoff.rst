Run 036: sign-off of release 1.2, the two-lane part
===================================================

Commit 189a1af, ``make signoff-1.2 THREADS=8`` from a fresh clone with an empty build folder: the two-lane copy (release 1.0 RTL, ECO 1 patch, repair), synthesis, the release flow to the filled and sealed GDS (367 s), ``signoff run signoff/pgtrv_chip.toml -j 8 --record`` (4,422 s, with a CI run and the gated part's own checks beside it for the first half hour), then the project's own scripts on the final layout; 84 min 39 s in all. The final DEF (sha256 876b9253...) is the one that the working tree's build at six threads gave, and is recorded in repair/release_1_2_def.sha256 (commit bb4fe82, which adds that check to ``make signoff-1.2``).

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  bench        16 of 16 items passed, 63 s
   PASS  placement    3 of 3 items passed, 67 s
   PASS  antenna      1 of 1 items passed, 118 s
   PASS  grid         11 of 11 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  crossings    15 of 15 items passed, 162 s
   PASS  parasitics   3 of 3 items passed, 297 s
   PASS  electrical   28 of 28 items passed, 298 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  corners      15 of 15 items passed, 301 s
   PASS  slack        60 of 60 items passed, 301 s
   PASS  macros       11 of 11 items passed, 655 s
   PASS  constrained  26 of 26 items passed, 890 s
   PASS  clocks       27 of 27 items passed, 890 s
   PASS  exceptions   3 of 3 items passed, 891 s
   PASS  sdc          34 of 34 items passed, 891 s
   PASS  power        5 of 5 items passed, 1058 s
   PASS  routing      6 of 6 items passed, 1117 s
   PASS  rtl          7 of 7 items passed, 1757 s
   PASS  lvs          23 of 23 items passed, 2133 s
   PASS  ir           2 of 2 items passed, 2458 s
   PASS  gatesim      22 of 22 items passed, 3434 s
   PASS  mutants      2 of 2 items passed, 3556 s
   PASS  drc          3 of 3 items passed, 4384 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 31 s
   SIGNOFF PASS pgtrv_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

The four checks not applicable have nothing to judge: no view is frozen or listed for rebuilding, the chip has no hardened partition, and ``--record`` wrote the level's figures to runs/signoff.csv in place of release 1.0's. The bench and gate-level simulation ran the repaired bench (run 035), its bist and interlock runs included, on the RTL, the synthesized netlist and the routed netlist. The DRC ran the kit's deck with its extra rules (863 rules and density) on the GDS with seal ring, fill and bond pads.

::

   signoff step layout: passed in 367 s
   signoff step signoff-run: passed in 4422 s
   signoff step scan-sim-final: passed in 174 s
   signoff step check-floorplan-final: passed in 6 s
   signoff step check-scan-doc: passed in 0 s
   signoff step check-tm2: passed in 80 s
   signoff step check-macro-slack: passed in 7 s
   signoff step reset-sim: passed in 1 s
   signoff step check-views: passed in 16 s
   signoff step check-views-cases: passed in 6 s
   signoff: 10 passed, 0 failed

Figures against release 1.1 (run 013, ECO 1 on release 1.0's layout):

==========================================  ========================  ============================
Figure                                      Release 1.1 (013)         Release 1.2 (036)
==========================================  ========================  ============================
setup, slow, func and bist / shift          +0.690 / +1.963 ns        +0.965 / +3.013 ns
hold, fast, func and bist / shift           +0.135 / +0.085 ns        +0.128 / +0.097 ns
macro path, worse of nominal and scaled     +1.013 ns                 +0.922 ns (+1.038 nominal)
clock pin slew, typical                     115 ps                    135.3 ps
clock skew, slow (sign-off)                 0.35 ns                   0.278 ns
synthesized cells                           43,875                    43,885
placed cells, utilization                   53,169, 50.9%             52,715, 50.9%
wire, Metal2 to Metal5                      4.02 m                    3.80 m
static IR drop VDD / VSS                    0.38% / 0.29%             0.40% (4.8 mV) / 0.32%
power, workload, typical (estimate)         69.2 mW                   70.86 mW
scan chains                                 2,184 to 2,186            2,184 to 2,186
mutants, all / control                      27 of 30 / 18 of 20       28 of 30 / 18 of 20
DRC markers, LVS, gatesim                   0, 23 of 23, 22 of 22     0, 23 of 23, 22 of 22
==========================================  ========================  ============================

Power split (mW): clock tree 13.75, sequential 34.46, combinational 2.21, macros 13.11, pads 7.33, over 2.37 ms of workload. The layout is the release flow's from synthesis, where release 1.1 kept release 1.0's placement and tree and added ECO 1's cones, whose path into armed was its worst; setup at the slow corner is 0.27 ns better.

Mutants that survive: 1 (BIST port A repeating port B's operations) and 27 (the histogram read acknowledge held high) of the whole draw, 96 (a recorded BIST fail address bit) and 107 (the RF tracker's divider, proved equivalent before) of the control draw, the same as on release 1.1 but for 28, which the bench has caught since run 014 (README, section Open items).

Not run: ``signoff run --release`` on this build.
