Run 041: the release bars at every level
========================================

Commit 74f4b15, on run 039's build of the three levels: ``signoff run signoff/LEVEL.toml -j 8 --release --out build/signoff_release/LEVEL`` for ``pgtrv_chip_l4_lp``, ``pgtrv_chip`` and ``pgtrv_chip_l4``, one after the other, from a clean clone whose build folder was run 039's. The sources, constraints and flow at 74f4b15 are those of 5cbbd4b, where run 039 built the layouts; the commits between change only documents, run records, runs/signoff.csv and a picture. The reports went to their own folders, so that run 039's stay as they were.

::

   SIGNOFF PASS pgtrv_chip_l4_lp: 31 passed; not applicable: frozen, rebuilt, levels   (71 min 45 s)
   SIGNOFF PASS pgtrv_chip: 31 passed; not applicable: frozen, rebuilt, levels         (45 min 57 s)
   SIGNOFF PASS pgtrv_chip_l4: 31 passed; not applicable: frozen, rebuilt, levels      (54 min 30 s)

At each level, every check passed with the release bars and nothing was open (signoff/pending holds no row). The record check compared 19 figures with each level's rows in runs/signoff.csv and all were within its 2%: for ``pgtrv_chip`` and ``pgtrv_chip_l4_lp`` these are the rows of runs 036 and 038, and for ``pgtrv_chip_l4`` the rows of run 039. Every figure of the three reports is equal to run 039's, but for the bench's run time.

With the release bars, the DRC check leaves the kit's extra rules out, since each level has over 10,000 cells ("the kit's extra rules were not run: this is a release of over 10,000 cells"). Run 039's whole runs ran those rules on the same three GDS files with no marker.

Check times, release 2.2 (``pgtrv_chip_l4_lp``):

::

   PASS  bench        16 of 16 items passed, 74 s
   PASS  slack        60 of 60 items passed, 238 s
   PASS  power        5 of 5 items passed, 1113 s
   PASS  drc          3 of 3 items passed, 1644 s
   PASS  lvs          23 of 23 items passed, 2657 s
   PASS  gatesim      22 of 22 items passed, 4135 s
   PASS  mutants      2 of 2 items passed, 4208 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 91 s
   PASS  record       19 of 19 items passed, 0 s

The other checks, from lock to macros, passed at each level as in run 039. The ungated part's LVS had 24 of 24 items and its goals 5 of 5; release 1.2's goals had 3 of 3.
