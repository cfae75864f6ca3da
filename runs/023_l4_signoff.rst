Run 023: sign-off of the four-lane derivative
=============================================

Commit 8963773, ``make signoff THREADS=8`` from a fresh clone with an empty build folder: the derivative's copy of the sources, synthesis, the layout to the filled and sealed GDS (742 s), ``signoff run signoff/pgtrv_chip_l4.toml -j 8 --record`` (1 h 52 min), then the project's own scripts (8 min), 2 h 12 min in all. All three modes at the slow, typical and fast corners, on the derivative's layout at the 2,842.56 um die. The final DEF is byte-identical to try e of run 022.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  corners      15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       27 of 27 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          34 of 34 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          24 of 24 items passed, 2856 s
   PASS  gatesim      22 of 22 items passed, 3071 s
   PASS  mutants      2 of 2 items passed, 3516 s
   PASS  drc          3 of 3 items passed, 6674 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pgtrv_chip_l4: 30 passed; not applicable: frozen, rebuilt, levels, record

The four checks not applicable have nothing to judge: no view is frozen or listed for rebuilding, the chip has no hardened partition, and ``--record`` wrote the figures to runs/signoff.csv. The DRC ran the kit's deck with its extra rules on the whole GDS with seal ring, fill and bond pads, with no waiver. The project's own scripts then passed, 12 of 12 with the layout step:

::

   signoff step scan-sim-final: passed in 239 s
   signoff step check-floorplan-final: passed in 12 s
   signoff step check-scan-doc: passed in 1 s
   signoff step check-tm2: passed in 128 s
   signoff step check-macro-slack: passed in 2 s
   signoff step reset-sim: passed in 1 s
   signoff step check-views: passed in 34 s
   signoff step check-views-cases: passed in 19 s
   signoff step check-floorplan-release-table: passed in 13 s
   signoff step check-spare-list-cases: passed in 13 s
   signoff: 12 passed, 0 failed

Figures
-------

====================================  ===================================
Figure (sign-off unless named)        Value
====================================  ===================================
setup slack, slow corner              +0.826 ns func and bist, +1.287 ns shift
hold slack, fast corner               +0.132 ns func and bist, +0.128 ns shift
macro read path slack (own check)     +0.846 ns, u_ref paths; 0.5 ns limit
clock pin slew, typical               120.7 ps
clock latency, skew                   4.17 ns, 0.49 ns (the sign-off's figures)
utilization                           50.5% with the 608 spares (1,062,014 um2)
predicted one step less               52.0% at 2,086.56 um (floorplan)
die                                   2,842.56 um square, 8,080,147 um2
static IR drop                        0.39% (4.7 mV)
power, workload, typical (estimate)   69.9 mW: 13.2 mW clock, 12.8 mW macros, 7.3 mW pads
synthesized cells                     50,022 by the sign-off's count, 47,404 logic
placed cells                          61,769
wire length                           5.10 m on Metal2 to Metal5
bench                                 last beat 16,482 cycles (limit 16,984), BIST 14,166
coverage                              99.6% lines, 99.4% branches
mutants                               28 of 30, 18 of 20 control
scan shift simulation                 64 passed, 0 failed, chains 2,343 2,343 2,343 2,342
TopMetal2 spacing                     0 wide runs closer than 5 um
reset simulation                      outputs known in all 517 cycles
hand-off views                        37 checks passed; damaged copies failed
====================================  ===================================

The worst paths of each mode, from the sign-off's timing of this layout (slow corner for setup and recovery, fast for hold and removal):

::

   func  setup     +0.826  u_core/u_hist_0_a/u_mem/B_DOUT[24] -> u_core/u_hist_0_a/b_rdata[24]/D
   func  hold      +0.132  u_core/u_hist_bank/write_data[62]/Q -> u_core/u_hist_1_b/u_mem/B_DIN[30]
   func  recovery  +2.268  rst_n -> u_core/u_rst_merge_sync/u_sync/meta/RESET_B
   func  removal   +0.345  u_core/u_rst_lnk_sync/u_sync/q/Q -> u_core/u_link_rx/bit_count[2]/RESET_B
   shift setup     +2.291  rst_n -> u_core/u_fit_clock_gate/u_cell/GATE
   shift hold      +0.128  u_core/g_lane[0].u_fit_lane/product_low[4]/Q -> u_core/u_ref_1/rdata[5]/SCD
   shift recovery  +1.287  rst_n -> u_core/u_merge_tree/g_pair[2].u_node/out_valid/RESET_B
   bist  setup     +0.826  u_core/u_hist_0_a/u_mem/B_DOUT[24] -> u_core/u_hist_0_a/b_rdata[24]/D
   bist  hold      +0.132  u_core/u_hist_bank/write_data[62]/Q -> u_core/u_hist_1_b/u_mem/B_DIN[30]
   bist  removal   +0.345  u_core/u_rst_lnk_sync/u_sync/q/Q -> u_core/u_link_rx/bit_count[2]/RESET_B

The worst setup end of func and bist is a histogram macro's read data into its read register, 0.83 ns, and the macro slack check's worst functional macro path is a reference macro's at 0.85 ns. The shift mode's worst setup end is the test-mode reset from rst_n to a clock gate's enable, within its 8.695 ns bound. Removal is not timed in shift, since the constraints cut hold from rst_n. The paths above were read from the sign-off's timing tables of the release run on this build (run 025), which timed the same DEF with the same parasitics and gave the same figures.

Notes
-----

The sign-off's notes on this run are those of release 1.1 (run 013), with the derivative's counts: the RTL comparison rests for 409 of 30,505 compare points (the fit lanes' product registers) on random runs of 20,000 cycles; equivalence and the RTL comparison hold scan_en at 0; antenna rules are not checked on the 16 mA output pads' inputs; the max and min RC corners are the nominal extraction scaled by 1.12 and 0.88; crossings are checked for structure only; interlock, rst_n and spot are timed by set_max_delay alone; power leaves glitches out; the IR drop leaves the pads' own current out and does not analyse IOVDD and IOVSS; DRC and LVS take the SRAM macros and the kit's pad and filler cells as black boxes. The four surviving mutants are those of run 020 (1, 27, 96, 107), with their reasons in the README.

Not run here: the protocol models (``make model``), which run outside ``make signoff``, and release 1.0 and 1.1, which run 024 rebuilt to their checksums.
