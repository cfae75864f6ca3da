Run 004: first whole sign-off run
=================================

Commit 1a60a11, ``signoff run signoff/pgtrv_chip.toml -j 12 --record`` on the layout that ``make layout`` built at that commit, all three modes at the slow, typical and fast corners.

Most groups passed on the first run: design, bench (9 runs), coverage (99.6% of lines, 99.2% of branches), mutants (26 of 30 and 18 of 20), size, structure, equivalence, the RTL comparison, crossings (15), every timing check in func, shift and bist (slack 60 of 60, clocks 27 of 27, electrical 28 of 28, sdc, constrained, exceptions), placement, macros, antennas, power and LVS (24 of 24).

=================  ===============================================================
Figure             Run 004
=================  ===============================================================
setup slack        +1.094 ns (func and bist, slow); shift +3.538 ns
hold slack         +0.082 ns (fast); +0.183 ns typical, +0.379 ns slow
result latency     16,484 cycles against 16,984 (bench)
BIST               14,166 cycles against 25,000 (bench)
=================  ===============================================================

Four checks failed:

.. code-block:: text

   FAIL  grid     fail fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources
                  (likewise VSS, IOVDD, IOVSS)
   ERROR ir       0 of 2 items passed
   FAIL  routing  fail top_layer: 34 nets above Metal5: clk on TopMetal2 at 141.500 1450.000 um, ...
   FAIL  gatesim  fails from ones: CHECK FAILED t=5367000 ring: bad frame on ring return
                  ffffffe00000 parity 0 stop 0

Diagnosis and fixes:

- grid and ir: the supply nets had no pin where they enter the chip, so neither the grid check nor the drop analysis could feed them. The final stage now makes the outer TopMetal2 strip of every supply pad, where the bond pad lands, a pin of its net (commit 9fcfdfd).
- routing: the terminal placer put the 34 signal ports on the top shape of their pad pins, TopMetal2, while signals and ports must stay on Metal1 to Metal5. The pad pin strip is drawn on every layer from Metal2 up, so the ports now sit on its Metal5 shape (commit 9fcfdfd).
- gatesim: every run passed from the three random starts and failed from the all-ones start, all at the same time. From ones the ring transmitter shows a start bit before reset acts, and the bench's host monitor decoded a frame from it before the first reset. The monitor now starts with the first reset (commit 4e2df49). The chip's own behaviour is unchanged.

The rerun of these checks on the rebuilt layout is run 005.

DRC was still running when this record was written. Of its parts, density, the front-end, well and four of the six extra rule parts were clean, and one extra part reported 429,490 markers, all of the kit's filler rules:

.. code-block:: text

   TM1Fil.a 103,370   Min. TopMetal1:filler width = 5.00
   TM2Fil.a 102,338   Min. TopMetal2:filler width = 5.00
   M4Fil.b   85,201   Min. Metal4:filler space = 0.42
   M2Fil.b   75,018   M3Fil.b 57,871   M1Fil.b 5,688   M5Fil.b 4

The TopMetal fill squares had been drawn 4.8 um wide to keep them out of TM2.bR, which applies to lines over 5 um; the filler rule asks for at least 5 um. The metal fill places a regular pattern and then small 1 um squares in the room it leaves, but that room was taken 0.3 um around the pattern, under the filler space of 0.42 um. Run 006 covers the fix. The remaining extra part and the main tiled deck had not finished.
