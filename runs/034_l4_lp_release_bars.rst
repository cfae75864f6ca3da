Run 034: the release bars on release 2.1
========================================

Commit 2f0c14e, the build of run 032, ``signoff run signoff/pgtrv_chip_l4_lp.toml -j 8 --release`` (70 min), after run 032's whole run had passed.

.. code-block:: text

   PASS  power        5 of 5 items passed, 1849 s
   PASS  ir           2 of 2 items passed, 2643 s
   PASS  lvs          23 of 23 items passed, 2663 s
   PASS  drc          3 of 3 items passed, 3123 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      22 of 22 items passed, 3731 s
   PASS  mutants      2 of 2 items passed, 4066 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 132 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pgtrv_chip_l4_lp: 31 passed; not applicable: frozen, rebuilt, levels

With the release bars every check passed and nothing was open. The record check compared 19 figures with run 032's rows in runs/signoff.csv. The figures are run 032's (setup +0.647 ns, hold +0.107 ns, 44.94 mW). In this mode the DRC check leaves the kit's extra rules out for a design of over 10,000 cells; run 032's whole run ran them on the same GDS with no marker. The other checks, from lock to macros, passed as in run 032.
