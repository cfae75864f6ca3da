Run 014: the SPOT_COUNT read check against mutant 28
====================================================

Commit 5477f70 (release 1.1 with one more bench check), ``signoff run signoff/pgtrv_chip_eco1.toml -j 8 --only lock,design,bench,coverage,mutants`` in a clean clone after CI.

Run 013 left mutant 28 alive: bit 2 of the ring address stuck at 0 in the comparison of one bit slice (read_data[7:2]) of the SPOT_COUNT read, so the read is accepted and returns the count with bits 7:2 cleared. The bench had checked SPOT_COUNT only at values below 4. The bench patch now reads SPOT_COUNT at the end of the channels run, after its five spots and the datapath reset (5 has bit 2 set). On a copy of ring_regs with that comparison emulated, the channels run fails at seeds 1, 2 and 3 (``register 01e reads 00000001, expected 00000005``) and passes on the patched RTL.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 441 s
   mutants all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   mutants control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The draw is the same as run 013's. Mutant 28 is now caught; 1, 27, 96 and 107 survive as explained in run 013's record. Coverage is unchanged (994 of 998 lines, 470 of 474 branches). The layout checks were not run again: the commit changes only the bench patch, records and documents after run 013.
