Run 007: whole sign-off with bond pads
======================================

Commit 2209bef, ``signoff run signoff/pgtrv_chip.toml -j 12 --record`` on the layout of run 005 (flow of commit 9fcfdfd) with a GDS rebuilt at this commit: bond pads added (flow/bondpads.py) and the fill of run 006. All three modes at the slow, typical and fast corners. The run took 2 h 10 min, most of it in the extra DRC rules, which run on one core each.

Verdict: ``SIGNOFF OPEN pgtrv_chip (not signed off): 29 passed; open: drc``. Every check but DRC passed, LVS on the bonded GDS included. This is the first whole run in which grid, ir, routing and gatesim pass together with timing, LVS and the rest.

=================================  =========================================
Figure                             Run 007
=================================  =========================================
setup slack, slow                  +1.092 ns (func and bist), +3.594 ns shift
hold slack, fast                   +0.075 ns (every mode); +0.174 typical, +0.348 slow
power (workload, typical)          72.2 mW, 14.4 mW of it in the macros
static IR drop                     0.41% (4.9 mV) on VDD
placed standard cells              59,351, 1,042,003 um2, 47.4% of the core
wire length                        4.23 m, Metal2 to Metal5, 0 router violations
LVS                                24 of 24
bench                              result latency 16,484 cycles, BIST 14,166 cycles
coverage                           99.6% of lines, 99.2% of branches
mutants                            26 of 30 (86.7%), 18 of 20 control (90%)
=================================  =========================================

DRC found 126,307 markers, all on fill, in three rules that the new fill and bond pads brought in:

.. code-block:: text

   fail rule/GFil.j: 74904 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
   fail rule/M2Fil.b: 59 of 'Min. Metal2:filler space = 0.42' (M3Fil.b 15, M4Fil.b 15, M5Fil.b 2)
   fail rule/metal3_filler_Offgrid: 16320 (metal4 16320, metal5 18672)

- GFil.j, three markers on each of the 24,968 Activ fill squares: fill_region puts the corner of a cell's footprint on the grid, which cancelled the 4.5 um shift of the GatPoly bars, so each bar lay across the left edge of an Activ square. The shift now comes from the grid's origin, and the bars stand 1.1 um and 1.7 um from the squares on either side (commit fee8cef).
- MxFil.b: the small squares that fill the room left by the regular pattern are fitted piece by piece, each piece on its own grid, so squares of neighbouring pieces met 0.18 to 0.41 um apart across a thin keep-out. One square of each close pair is now dropped, 77 of about 928,000 (commit b48d6a0).
- Off-grid: pieces of room cut by the bond pads' diagonal edges started off the 5 nm grid, which only the north and east bond pads showed. Every small square is now moved onto the grid, and the fill script fails on any vertex off it (commit b48d6a0).

Before the run, a clip of the south-west corner with the first bond pad draft (abutting the pad cells) went through the kit's full deck. It showed Pad.fR on Metal3 to TopMetal2, Pad.d1R and TM1.b and TM2.b notches where the octagon met the pad cell. The bond pads now stand 7 um off the pad cells, joined by a strip as wide as the octagon's flat side, and the same clip then showed none of these. In this run no DRC marker lies on a bond pad.

Run 008 repeats DRC and LVS on the GDS with the fixed fill.
