Run 018: release 1.0's sign-off in full after the configuration split
=====================================================================

Since ECO 1, release 1.0's sign-off configuration includes a part shared with release 1.1 (signoff/pgtrv_chip.common.toml), and ``make signoff-1.0`` had been run only in part (lock, design, bench, structure and placement, run 013's record). This run is ``make signoff-1.0 THREADS=8`` from a fresh clone of commit 6f7923f with an empty build folder: the release 1.0 layout from synthesis to the filled and sealed GDS (528 s), ``signoff run signoff/pgtrv_chip.toml -j 8 --record`` (1 h 42 min), then the project's own scripts (6 min), 7,010 s in all. The RTL, bench, constraints and the scripts that build the layout are those of release 1.0 (commit c3ca05c); the commit adds the derivative's locked limits to the tree of release 1.1. The rebuilt final DEF matched eco/release_1_0_def.sha256.

.. code-block:: text

   PASS  lvs          23 of 23 items passed, 2458 s
   PASS  gatesim      20 of 20 items passed, 2914 s
   PASS  mutants      2 of 2 items passed, 3343 s
   PASS  drc          3 of 3 items passed, 6100 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 29 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pgtrv_chip: 30 passed; not applicable: frozen, rebuilt, levels, record

   signoff step scan-sim-final: passed in 194 s
   signoff step check-floorplan-final: passed in 10 s
   signoff step check-scan-doc: passed in 1 s
   signoff step check-tm2: passed in 104 s
   signoff step check-macro-slack: passed in 2 s
   signoff step reset-sim: passed in 1 s
   signoff step check-views: passed in 22 s
   signoff step check-views-cases: passed in 10 s
   signoff: 10 passed, 0 failed

Every check of the command passed, with the kit's extra DRC rules, in func, shift and bist at the slow, typical and fast corners, and all ten steps of the project's own scripts passed, the layout step included. The figures that ``--record`` wrote are those of runs/signoff.csv byte for byte, so the committed file is unchanged.

=================================  ===================  ===================
Figure                             Run 011              Run 018
=================================  ===================  ===================
setup slack, slow corner           +1.014 func, bist;   +1.014 func, bist;
                                   +1.990 shift         +1.990 shift
hold slack, fast corner            +0.125; +0.083       +0.125; +0.083
                                   shift                shift
static IR drop, VDD                0.38%                0.38% (4.6 mV)
power, workload, typical           69.1 mW              69.1 mW
mutants, all and control           93.3%, 95%           93.3%, 95%
coverage, lines and branches       99.6%, 99.2%         99.6%, 99.2%
DRC, LVS                           0; 23 of 23          0; 23 of 23
=================================  ===================  ===================

The notes of the command are those of run 011 and run 013's record. Not run here: the GDS of release 1.1 and its sign-off, which run 013 covers and whose final DEF run 019 rebuilt to its checksum.
