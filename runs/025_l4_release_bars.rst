Run 025: the release bars on release 2.0
========================================

Commit 8963773, the build of run 023, ``signoff run signoff/pgtrv_chip_l4.toml -j 8 --release`` (62 min), after run 023's whole run had passed.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 2890 s
   PASS  drc          3 of 3 items passed, 2942 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 3120 s
   PASS  lvs          24 of 24 items passed, 3613 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 83 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pgtrv_chip_l4: 31 passed; not applicable: frozen, rebuilt, levels

With the release bars every check passed and nothing was open. The record check compared 19 figures with run 023's rows in runs/signoff.csv and found them within 2%. The figures are run 023's (setup +0.826 ns, hold +0.128 ns, 69.9 mW). In this mode the DRC check leaves the kit's extra rules out for a design of over 10,000 cells. Run 023's normal run ran them on the same GDS (3 of 3, 6,674 s). The same four mutants survive. This run emptied run 023's sign-off folder, and the worst paths that run 023's record quotes were read from this run's timing tables of the same layout.
