Run 017: lane regions in the derivative's trial placement
=========================================================

Run 016 placed lanes 2 and 3 of the derivative in channel N, about 2,000 um from the b histogram macros whose count word they read, where the plan puts them in channel S beside u_ref_2, u_ref_3 and the b macros. Its worst placed path carried that count word to lane 2 (+0.115 ns). The placer follows the nets: a lane has about 140 nets to fit_seq and fit_result in the middle band against 80 to its macros, and both sides of the middle band are equally far, so the lanes went where fit_seq and fit_result drew them. This run holds each pair of lanes to its channel with a placement region, on commit bcce0cb, ``make l4-place THREADS=6`` from the floorplan, then ``make l4-lanes l4-timing l4-congestion l4-picture``.

First try: registers alone
--------------------------

A region per channel spanning the core between the two macro rows took the lanes' 628 registers. The placer keeps every cell that is not in a region's group out of its boxes, so the lanes' own logic, the read-modify-write logic of the b macros and the BIST comparators were all pushed out of the channel to its edges. Lane 3's product adder then ran along the row above histogram row S, and the reference write mask from ring_regs went through a chain of 15 buffers:

::

  Endpoint: u_core/g_lane[3].u_fit_lane/expected[21]$_DFF_P_   slack -2.58 (VIOLATED)
  Endpoint: u_core/u_ref_0/u_mem/A_BM[10]                       slack -1.84 (VIOLATED)
  setup_worst_func_slow_ns -2.577
  setup_tns_func_slow_ns -152.552

Setting the region type to a suggested one changed nothing: the placer gave the same placement.

Second try: the lanes' logic in a box of their size
---------------------------------------------------

The global placement stage now puts a unit's registers and every logic cell that feeds only those registers into the group (5,324 cells for lanes 2 and 3, 5,289 for lanes 0 and 1, by a walk of their fan-in that drops any cell with a load outside the unit). The box is as wide as the group's area needs at the placement density with the 8% growth of the clock tree and repair, centred on the core, and leaves four rows next to each macro row to the read registers:

::

  region channel_s: 628 registers, 5324 logic cells, 89481 um2, box 1074.19 871.74 1768.37 1103.76 um
  region channel_n: 628 registers, 5289 logic cells, 89156 um2, box 1072.48 1803.59 1770.08 2033.64 um

All four lanes now lie in their channels (``make l4-lanes``: 314 of 314 registers each). Lanes 2 and 3 sit below the middle of the b macros and lanes 0 and 1 above the a macros.

=================================  ===========  ===========  ===========
Figure (slow corner, placement)    Run 016      First try    Second try
=================================  ===========  ===========  ===========
lanes 2 and 3 in channel S         5 and 11     all          all
                                   of 314
setup worst, func (session)        +0.115 ns    -2.577 ns    -0.097 ns
setup TNS, func                    0            -152.6 ns    -0.192 ns
setup worst, shift                 +1.981 ns    +1.484 ns    +1.203 ns
setup worst, func (stage)          +0.266 ns    -1.761 ns    -0.434 ns
macro read slack (stage)           +1.077 ns    +0.155 ns    +0.701 ns
placed cell area                   1,008,725    1,027,714    1,016,665
                                   um2          um2          um2
utilization, placed                49.4%        49.8%        49.5%
RUDY mean, cell rows               19.0%        22.8%        20.7%
RUDY 99th percentile               67.6%        76.9%        76.5%
RUDY bins over 100%                2            60           66
=================================  ===========  ===========  ===========

The lanes' paths now meet with room: the worst end in fit_result has +0.22 ns and no lane end is among the 20 worst. Two func ends miss by 0.10 ns, both in the merge tree root's channel 0 register, on a path from the RF queue's read pointer in link_capture. It crosses the south band twice through two weak cells on long wires (an a21oi_1 with 1.69 ns into 0.16 pF and an a22oi_1 with 1.17 ns into 0.12 pF), which the repair after the clock tree sizes. The south band holds 444,000 um2 of synthesized cells in 302 um, about 70% of its rows, and it is where a miss at placement is expected. The shift mode's worst end is a reset recovery check with +1.20 ns, and the scan outputs keep 11.8 ns.

The RUDY estimate rose in the channels (channel S mean 15.6% to 28.5%) and fell beside the macro rows, since the lanes no longer spread into the side columns. The 66 bins over 100% lie at the edges of the two lane boxes, where the lanes' nets leave for the middle band; each is about one 7 um bin, and global routing will show whether they hold. The picture (doc/images/pgtrv_l4_placed.png) shows the two lane boxes as the denser blocks in the middle of each channel.

Not checked
-----------

- Clock trees, routing and hold; hold at placement reads -0.39 ns with ideal clocks, as in every layout before its tree.
- Whether the release 1.0 layout is unchanged by the new region step, which does nothing without regions: the rebuild from a clean checkout after this commit (runs table) checks the final DEFs of releases 1.0 and 1.1 against their checksums.
