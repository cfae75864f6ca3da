Run 032: sign-off of the clock-gated part
=========================================

Commit 2f0c14e, ``make signoff THREADS=8`` from a fresh clone with an empty build folder: the gated part's copy of the sources, synthesis, the layout to the filled and sealed GDS (926 s), ``signoff run signoff/pgtrv_chip_l4_lp.toml -j 8 --record`` (2 h 12 min, with the CI run and the release layouts of run 033 beside it for part of it), then the project's own scripts on the final layout. The final DEF (sha256 4efe228f...) is the one that run 030's build in the working tree gave, byte for byte, and is recorded in derivative/release_2_1_def.sha256.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  corners      15 of 15 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       27 of 27 items passed
   PASS  sdc          34 of 34 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        5 of 5 items passed, 2307 s
   PASS  macros       11 of 11 items passed
   PASS  lvs          23 of 23 items passed, 3497 s
   PASS  ir           2 of 2 items passed, 4055 s
   PASS  gatesim      22 of 22 items passed, 5874 s
   PASS  mutants      2 of 2 items passed, 6282 s
   PASS  drc          3 of 3 items passed, 7824 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pgtrv_chip_l4_lp: 30 passed; not applicable: frozen, rebuilt, levels, record

The four checks not applicable have nothing to judge: no view is frozen or listed for rebuilding, the chip has no hardened partition, and ``--record`` wrote the figures to runs/signoff.csv. The DRC ran the kit's deck with its extra rules (863 rules and density) on the whole die's GDS with seal ring, fill and bond pads. The goals check held power to the level's goal of 55 mW and the die to 7.74e6 um2.

Then the project's own scripts on the final layout, each step run even after a failure:

::

   signoff step layout: passed in 926 s
   signoff step signoff-run: passed in 7890 s
   signoff step scan-sim-final: passed in 220 s
   signoff step check-floorplan-final: passed in 11 s
   signoff step check-scan-doc: passed in 0 s
   signoff step check-tm2: passed in 91 s
   signoff step check-macro-slack: passed in 14 s
   signoff step reset-sim: passed in 2 s
   signoff step check-views: passed in 25 s
   signoff step check-views-cases: passed in 14 s
   signoff step check-floorplan-release-table: passed in 13 s
   signoff step check-spare-list-cases: passed in 9 s
   signoff step l4-lp-gate-list: passed in 838 s
   signoff step check-gate-list-cases: passed in 2 s
   signoff: 14 passed, 0 failed

The scan shift simulation passed 64 of 64 patterns through the four chains of 2,343, 2,343, 2,343 and 2,342 flip-flops; the floorplan check passed 13 of 13 (utilization, bands of the gated part's table, pad order, chains); the release's band table failed on this layout as it must; the four-state reset simulation had every output known in all 517 cycles; the views check passed 37 of 37 and its damaged copies failed; the spare list refused a DEF without one spare; the gate list gave 206 gates over 7,222 flip-flops and refused a SAIF without one gate's GCLK toggles. The gate list's step includes the workload's simulation of the routed netlist (``make l4-lp-final-power``).

Figures
-------

====================================  ===================================
Figure (sign-off unless named)        Value
====================================  ===================================
setup slack, slow corner              +0.647 ns func and bist, +3.204 ns shift
hold slack, fast corner               +0.128 ns func and bist, +0.107 ns shift
hold slack, typical and slow          +0.228 / +0.383 ns func and bist, +0.212 / +0.338 ns shift
worst gate enable (setup, slow)       +0.727 ns, a merge node's word 0 gate; hold +0.412 ns (fast)
macro read path slack (own check)     +0.811 ns nominal, +0.763 ns with wires scaled to the kit's maximum; 0.5 ns limit
clock pin slew, typical               118.6 ps
clock latency, skew                   3.89 ns, 0.63 ns (the sign-off's figures); port registers within 0.42 ns
utilization                           51.7% with the 448 spares (982,490 um2)
predicted one step less               53.2% at 2,026.08 um
die                                   2,782.08 um square, 7,739,969 um2
static IR drop                        VDD 0.24% (2.9 mV), VSS 0.20% (2.4 mV)
power, workload, typical (estimate)   44.94 mW: clock tree 7.25, sequential 15.66, combinational 1.91, macros 12.76, pads 7.36
synthesized cells                     37,356 by the sign-off's count, 36,033 logic
placed cells                          51,028
wire length                           4.86 m on Metal2 to Metal5
bench                                 last beat 16,482 cycles (limit 16,984), BIST 14,166
coverage                              99.6% lines, 99.3% branches
mutants                               28 of 30 (3 more proved equivalent), 19 of 20 control
gate-level simulation                 22 of 22, synthesized and routed netlists, three random starts and all ones
====================================  ===================================

Release 2.0's sign-off gave 69.87 mW on the same workload (run 023; split by the release run on its build, run 025: clock tree 13.21, sequential 34.41, combinational 2.14, macros 12.76, pads 7.35 mW), so the gates took 24.9 mW off, 36%, and the flip-flops and clock tree carry all of it.

The worst paths of each mode, from the sign-off's timing:

::

   func  setup     +0.647  u_core/u_hist_bank/form_from_write[1]/Q -> u_core/u_hist_bank/write_data[32]/D
   func  hold      +0.128  u_core/u_link_rx/shift[383]/Q -> u_core/u_link_rx/frame_word[383]/D (fast)
   func  recovery  +3.88   rst_n -> u_core/u_rst_lnk_sync/u_sync/q/RESET_B
   func  removal   +0.808  u_core/u_ring_regs/dp_soft_q/Q -> u_core/u_rst_dp_sync/u_sync/meta/RESET_B (slow)
   shift setup     +3.204  rst_n -> u_core/u_hist_bank/g_total[4].u_total_gate/u_cell/GATE
   shift hold      +0.107  u_core/g_lane[1].u_fit_lane/product_low[5]/Q -> .../product_low[4]/SCD (fast)

The worst functional end is hist_bank's read-modify-write pipeline, the path that placement had left 7 ns short before its setup repair (run 028). The shift mode's worst setup end is a gate's enable, which the reset term ties to rst_n, within the 8.695 ns bound. The worst hold end of func is a frame word, whose D pin now hangs straight on the link's shift register (review finding G7).

Mutants: the survivors are 0 and 96 (act only on a failing macro), 23 (a histogram read acknowledge held high), as on release 2.0; release 2.0's fourth survivor, the RF tracker's quotient step, was among the three proved equivalent this time.

Notes
-----

The sign-off's notes on this run are those of release 2.0 (run 023), with the gated part's counts: the RTL comparison rests for 422 of 30,505 compare points (the fit lanes' product registers) on random runs of 20,000 cycles; equivalence and the RTL comparison hold scan_en at 0; antenna rules are not checked on the 16 mA output pads' inputs; the max and min RC corners are the nominal extraction scaled by 1.12 and 0.88; crossings are checked for structure only; power leaves glitches out; the IR drop leaves the pads' own current out and does not analyse IOVDD and IOVSS; DRC and LVS take the SRAM macros and the kit's pad and filler cells as black boxes.

Not run here: ``signoff run --release``, which run 034 ran on the same build after this run, the protocol models (``make model``), and releases 1.0, 1.1 and 2.0, whose layouts run 033 rebuilt to their checksums.
