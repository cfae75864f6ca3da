Run 039: make signoff, every level, with the ungated part's third ECO round
===========================================================================

Commit 5cbbd4b, ``make signoff THREADS=8`` from a fresh clone with an empty build folder. The command runs ``make signoff-l4``, ``signoff-1.2`` and ``signoff-2.2`` one after the other; each builds its copy of the sources, synthesis and the layout to the filled and sealed GDS, compares the final DEF with its recorded checksum, runs ``signoff run signoff/LEVEL.toml -j 8 --record``, then the project's own scripts on the final layout. A CI run (19 of 19, 19 min 3 s) ran beside the first level.

Ungated four-lane part, ``pgtrv_chip_l4``
-----------------------------------------

The layout now ends with a third ECO round (8_2_eco, derivative/l4.mk), as release 2.2's does: by the flow's check the second round had left u_hist_1_b's B_DIN[2] at 0.71 ns of slew against 0.60 ns, and the third round leaves no open item (setup +0.706 ns, hold +0.091 ns, utilization 50.5%, by the flow's extraction). The final DEF matched derivative/l4_def.sha256, recorded from the working build before this run.

::

   signoff step layout: passed in 424 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  bench        16 of 16 items passed, 56 s
   PASS  placement    3 of 3 items passed, 67 s
   PASS  antenna      1 of 1 items passed, 117 s
   PASS  grid         11 of 11 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  crossings    15 of 15 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 224 s
   PASS  electrical   28 of 28 items passed, 226 s
   PASS  slack        60 of 60 items passed, 228 s
   PASS  corners      15 of 15 items passed, 229 s
   PASS  coverage     3 of 3 items passed, 274 s
   PASS  exceptions   3 of 3 items passed, 609 s
   PASS  clocks       27 of 27 items passed, 612 s
   PASS  constrained  26 of 26 items passed, 613 s
   PASS  sdc          34 of 34 items passed, 613 s
   PASS  macros       11 of 11 items passed, 626 s
   PASS  power        5 of 5 items passed, 838 s
   PASS  rtl          7 of 7 items passed, 877 s
   PASS  routing      6 of 6 items passed, 1198 s
   PASS  lvs          24 of 24 items passed, 2695 s
   PASS  ir           2 of 2 items passed, 2788 s
   PASS  gatesim      22 of 22 items passed, 4003 s
   PASS  mutants      2 of 2 items passed, 4218 s
   PASS  drc          3 of 3 items passed, 5619 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 65 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pgtrv_chip_l4: 30 passed; not applicable: frozen, rebuilt, levels, record
   signoff step signoff-run: passed in 5691 s
   signoff step scan-sim-final: passed in 217 s
   signoff step check-floorplan-final: passed in 8 s
   signoff step check-scan-doc: passed in 0 s
   signoff step check-tm2: passed in 91 s
   signoff step check-macro-slack: passed in 10 s
   signoff step reset-sim: passed in 1 s
   signoff step check-views: passed in 23 s
   signoff step check-views-cases: passed in 11 s
   signoff step check-floorplan-release-table: passed in 11 s
   signoff step check-spare-list-cases: passed in 9 s
   signoff: 12 passed, 0 failed

The electrical check that the second round's layout would have failed passes, with only the eight listed pad pins that face the board left unjudged. The bench and gate-level simulation ran the repaired bench on the RTL, the synthesized and the routed netlists. The DRC ran the kit's deck with its extra rules on the whole GDS with seal ring, fill and bond pads, with no waiver.

Figures against release 2.0, the same level before the repair (run 023):

==========================================  ========================  ============================
Figure                                      Release 2.0 (023)         Repaired (039)
==========================================  ========================  ============================
setup, slow, func and bist / shift          +0.826 / +1.287 ns        +0.661 / +3.568 ns
hold, fast, func and bist / shift           +0.132 / +0.128 ns        +0.065 / +0.065 ns
macro path, scaled wires / nominal          +0.846 ns (own check)     +0.661 / +0.706 ns
clock pin slew, typical                     120.7 ps                  122.5 ps
clock latency, skew (sign-off)              4.17 ns, 0.49 ns          3.94 ns, 0.46 ns
synthesized cells                           50,022                    50,167
placed cells, utilization                   61,769, 50.5%             61,324, 50.5%
spare cells                                 608 in 76 groups          600 in 75 groups
wire, Metal2 to Metal5                      5.10 m                    4.89 m
static IR drop VDD / VSS                    0.39% / not listed        0.38% / 0.31%
power, workload, typical (estimate)         69.87 mW                  69.88 mW
coverage, lines / branches                  99.6% / 99.4%             99.6% / 99.2%
mutants, all / control                      28 of 30 / 18 of 20       28 of 30 / 18 of 20
DRC markers, LVS, gatesim                   0, 24 of 24, 22 of 22     0, 24 of 24, 22 of 22
==========================================  ========================  ============================

Power split (mW): clock tree 13.20, sequential 34.43, combinational 2.14, macros 12.76, pads 7.35.

The worst ends of each kind, from the sign-off's slack check (slow corner for setup and recovery, fast for hold and removal):

::

   func  setup     +0.661  u_core/u_hist_1_a/u_mem/B_DOUT[3] -> u_core/u_hist_1_a/b_rdata[3]/D
   func  hold      +0.065  u_core/u_hist_bank/write_data[27]/Q -> u_core/u_hist_0_a/u_mem/B_DIN[27]
   func  recovery  +5.202  rst_n -> u_core/u_rst_lnk_sync/u_sync/q/RESET_B
   func  removal   +0.288  u_core/u_rst_clk_sync/u_sync/q/Q -> u_core/u_result_tx/res_frame/RESET_B
   shift setup     +3.568  rst_n -> u_core/u_bist_clock_gate/u_cell/GATE
   shift hold      +0.065  u_core/u_hist_bank/write_data[27]/Q -> u_core/u_hist_0_a/u_mem/B_DIN[27]
   shift recovery  +4.114  rst_n -> u_core/u_ring_regs/phase_drop_count[11]/RESET_B

The worst removal end is result_tx's res_frame, whose clear is now the chip reset's, as the repair makes it. The worst hold end is a histogram macro's write data input, at +0.065 ns; the flow's extraction read +0.091 ns there after the second and the third round alike. Why the sign-off reads it lower than the flow is traced in run 040.

The own checks: the scan shift simulation passed 64 of 64 (chains of 2,343, 2,343, 2,343 and 2,342 flip-flops), the macro slack check read +0.706 ns nominal and +0.661 ns with wires scaled to the kit's maximum (limit 0.5 ns), TopMetal2 had no wide run closer than 5 um, the reset simulation kept the outputs known in all 517 cycles, the views passed and their damaged copies failed, the release band table failed the layout as it must, and the spare list refused a DEF with one spare taken out.

The sign-off's notes are those of run 023 with this layout's counts: the RTL comparison rests for 413 of 30,505 compare points (the fit lanes' product registers) on 20,000 random cycles, and the rest as listed in the README.

Mutants that survive: 1, 27, 96 and 107, the four of release 1.2 (run 036) and release 2.0 (run 023), with their reasons in the README.

Releases 1.2 and 2.2
--------------------

Both layouts were rebuilt from the same sources as in runs 036 and 038, and each final DEF matched its recorded checksum (repair/release_1_2_def.sha256, derivative/release_2_2_def.sha256), so these are the layouts that those runs signed off.

::

   signoff step layout: passed in 407 s
   SIGNOFF PASS pgtrv_chip: 30 passed; not applicable: frozen, rebuilt, levels, record
   signoff step signoff-run: passed in 4917 s
   signoff: 10 passed, 0 failed

   signoff step layout: passed in 381 s
   SIGNOFF PASS pgtrv_chip_l4_lp: 30 passed; not applicable: frozen, rebuilt, levels, record
   signoff step signoff-run: passed in 5275 s
   signoff step l4-lp-gate-list: passed in 728 s
   signoff: 14 passed, 0 failed

   make signoff: every level passed

Every figure that the record holds for ``pgtrv_chip`` and ``pgtrv_chip_l4_lp`` came out equal to runs 036 and 038 to the record's six digits: setup +0.965 ns and +0.544 ns, hold +0.097 ns and +0.112 ns, 70.86 mW and 44.50 mW. The same four mutants survive on each, with the reasons of the README. The own checks gave the same readings as in those runs (macro slack +0.850 / +0.827 ns on release 2.2).

The whole command took 312 min 24 s of wall time at eight threads (``time``), with the CI run beside the first level.

runs/signoff.csv: the command wrote its rows with ``--record`` in the clone. That clone was not kept, so the committed rows for ``pgtrv_chip_l4`` are the figures of this run's build/signoff/pgtrv_chip_l4/report.json, in the record's number format; the same conversion gives back, digit for digit, every committed row of the other two levels from their reports of this run.

Not run
-------

``signoff run --release`` on any of the three builds, and the protocol models (``make model``), which run outside ``make signoff``.
