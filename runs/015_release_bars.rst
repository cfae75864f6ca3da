Run 015: the release bars on release 1.1
========================================

Commit a67c3de, the build of run 013, ``signoff run signoff/pgtrv_chip_eco1.toml -j 8 --release`` (59 min), after run 013's whole run had passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2776 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      22 of 22 items passed, 2830 s
   PASS  mutants      2 of 2 items passed, 3019 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 79 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pgtrv_chip_eco1: 32 passed; not applicable: rebuilt, levels

With the release bars every check passed and nothing was open; the record check compared 19 figures with run 013's rows in runs/signoff.csv and found them within 2%. The figures are run 013's (setup +0.690 ns, hold +0.085 ns, 69.2 mW, 584 cells added, 0 moved). In this mode the DRC check leaves the kit's extra rules out for a design of over 10,000 cells; run 013's normal run ran them (3 of 3, 5,723 s) on the same GDS. The bench is that of a67c3de, without the SPOT_COUNT check of run 014.
