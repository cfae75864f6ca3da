Run 016: four-lane trial synthesis, outline and placement
=========================================================

The four-lane derivative ``pgtrv_chip_l4`` is release 1.1's RTL (release 1.0 with the ECO 1 patch) with FIT_LANES = 4, built by ``make l4-src``. This run is on commit 4f64259 with the derivative's settings and scripts that come with this record. ``make l4-synth`` and ``make l4-place`` ran at 6 threads: synthesis at the slow corner (1.08 V, 125 C) with the func constraints, then floorplan, scan swap, power grid, global placement, chain stitch and detailed placement. No clock tree or routing was started. The layout stages ran again after a comment of the settings changed and gave the same placed DEF (sha256 5467eb08...). Placed timing comes from ``make l4-timing``, which times the placed database in the func and shift modes at the slow and fast corners with the constraints' derates and uncertainty, wires estimated from the placement and clocks ideal.

Release 1.0 was rebuilt beside it at the same 6 threads with the floorplan script of this run (``make check-release-def``), and its final DEF matched the recorded checksum (``build/flow/pgtrv_chip.def: OK``). Its placed database is the release 1.0 column below, measured with the same scripts.

Synthesis
---------

The release 1.0 RTL at four lanes gives run 009's figures exactly today, so the derivative's difference from them is ECO 1 and the mapping. ECO 1 adds two ring_regs registers, and synthesis maps the whole netlist afresh, which leaves the copy 97 cells and 2,861 um2 below run 009. At two lanes the ECO's RTL gives 43,841 cells, 26 more than release 1.0. The standard cells below leave out the 50 pads and 8 macros.

=======================  ===========  ============  ===========
Figure                   4 lanes      Derivative    2 lanes
                         (run 009)    (ECO 1)       (release)
=======================  ===========  ============  ===========
standard cells           50,085       49,988        43,815
registers                9,369        9,371         8,738
standard-cell area       830,930 um2  828,069 um2   745,305 um2
setup estimate (flow)    +0.35 ns     +0.17 ns      +0.11 ns
=======================  ===========  ============  ===========

Units are compared by their registers, as in run 009. The area of each unit comes from ``make l4-units`` (derivative/unit_area.py), which counts a cell with no unit name toward the units whose registers, macros or pads it feeds, shared evenly where it feeds several.

=============================  =======  ==========  ==========  ===========
Unit                           4 lanes  Derivative  Derivative  2 lanes
                               (regs)   (regs)      (um2)       (um2)
=============================  =======  ==========  ==========  ===========
link_capture                   3,450    3,450       262,704     260,989
link_rx                        1,096    1,096       64,437      64,380
hist_bank                      716      716         53,582      53,430
ring_regs                      682      684         62,998      63,366
fit_lane, all lanes            1,256    1,256       161,359     82,121
merge_tree                     559      559         68,327      67,941
fit_result                     298      298         33,824      31,689
fit_seq                        105      105         5,726       5,746
phase_stage                    123      123         30,832      30,661
rf_tracker                     169      169         17,687      17,757
mbist                          145      145         17,075      17,472
ring_link                      169      169         13,143      13,350
result_tx                      77       77          5,215       5,224
memory wrappers (read regs)    512      512         30,262      30,283
reset, clock gates and muxes   12       12          899         897
=============================  =======  ==========  ==========  ===========

A lane is 314 registers, about 3,000 cells and 40,300 um2 (40,057 to 40,506 um2). The synthesis estimate's latest path runs inside lane 0, from sad[0] to sad[30].

Outline
-------

The floorplan script chose the outline from this netlist as for release 1.0, with no spares. It now also writes the prediction for one grid step less and the die area.

::

  netlist_cell_area_um2 828455
  flops 9371
  scan_growth_um2 135982
  predicted_cell_area_um2 1062424
  side_by_area_um 2097.4
  core_side_um 2116.80
  die_side_um 2842.56
  die_area_um2 8080147
  predicted_utilization 0.506
  core_side_step_below_um 2086.56
  predicted_utilization_step_below 0.520

The core of 2,116.8 um (70 steps) and the die of 2,842.56 um are those of the plan. The die is 9,853 um2 under the ceiling of 8.09e6 um2, and the next step up would pass it. The side holds until the predicted cell area grows by 42,200 um2 (4.0%), about one fit lane. One step less gives 52.03%, over both the 51.5% target and the 52% limit.

Bands
-----

The band table fixes the heights from the south and leaves the rest to the north band. We measured the synthesis area of each band's units at both lane counts, with hist_bank and mbist counted in the middle band:

===========  =============  =============  ============  ============
Band         2 lanes (um2)  4 lanes (um2)  Release 1.0   Derivative
                                           height (um)   height (um)
===========  =============  =============  ============  ============
south band   442,134        444,393        302.40        302.40
channel S    56,198         96,141         232.02        262.26
middle band  177,275        178,770        230.05        230.05
channel N    56,206         95,480         230.05        260.29
north band   13,488         13,281         239.58        239.58
===========  =============  =============  ============  ============

The growth is one lane in each channel, about 40,000 um2 from synthesis and 49,000 um2 predicted in the layout, and every other band changes by under 1%. derivative/l4_settings.tcl therefore gives each channel 30.24 um (8 rows) of the 60.48 um that the side gains, with the macro order, orientations and gaps of release 1.0, and the north band keeps its release height. Each channel gains about 78,000 um2 of rows, more than its added lane, so the room in channel S that the crowded south band used in release 1.0 stays. The heights above are measured from the macro rows of the DEF.

Placement
---------

=================================  =============  =============
Figure                             Release 1.0    Derivative
=================================  =============  =============
core side                          2,056.32 um    2,116.80 um
placed cells                       50,158         56,775
cell area, placed with scan        917,261 um2    1,008,725 um2
utilization, placed                50.1%          49.4%
setup worst, func slow (stage)     +0.908 ns      +0.266 ns
setup worst, func slow (session)   +0.816 ns      +0.115 ns
setup TNS, func slow               0              0
setup worst, shift slow            -0.372 ns      +1.981 ns
setup TNS, shift slow              -2.600 ns      0
macro read slack (stage)           +1.069 ns      +1.077 ns
RUDY mean, cell rows               18.6%          19.0%
RUDY 99th percentile, cell rows    68.8%          67.6%
RUDY bins over 100%, cell rows     19             2
=================================  =============  =============

The stage's own figure is the one that earlier records quote. A fresh session on the written database times 0.09 to 0.15 ns worse in both layouts, and the rest of this record uses that session. The shift mode's worst path in both is the recovery check of a register reset from rst_n (ring_regs gate_drop_count[10] in the derivative, hist_bank total[97] in release 1.0). Release 1.0's clock tree stage leaves +2.307 ns in shift, so the negative figure at placement is no concern. The scan paths end at the res_d ports with 11.5 ns to spare.

One path stands out. The 20 worst func ends are all in lane 2's difference register, and every other unit has at least +1.0 ns (lanes 0, 1 and 3 +1.07 to +1.16, merge_tree +1.006):

::

  Startpoint: u_core/u_hist_0_b/a_rdata[0]$_DFF_PN0_
  Endpoint: u_core/g_lane[2].u_fit_lane/difference[23]$_DFF_P_
       2    0.11    0.69    0.62    2.08 ^ rebuffer12127/X (sg13g2_buf_1)
       3    0.13    1.25    1.31    3.38 v _066992_/Y (sg13g2_o21ai_1)
                                    7.96   data arrival time
                                    8.08   data required time
                                    0.11   slack (MET)

It carries the count word from the b histogram macro's read registers (696, 1,104 um) through the frozen-buffer mux to lane 2's subtractor (1,951, 1,916 um), about 2,070 um, because lane 2 was placed in channel N. ``make l4-lanes`` (derivative/lane_positions.py) fails on the lanes of channel S:

::

  g_lane[0].u_fit_lane: 314 cells, centre (1779, 1996) um; channel N 239, beside u_ref_0/u_ref_1 75
  g_lane[1].u_fit_lane: 314 cells, centre (2095, 1993) um; channel N 225, beside u_ref_0/u_ref_1 89
  g_lane[2].u_fit_lane: 314 cells, centre (1992, 1920) um; channel N 306, channel S 5, ...
  g_lane[3].u_fit_lane: 314 cells, centre (2239, 1619) um; beside u_hist_0_a/u_hist_1_a 146, middle band 110, ...
  FAIL g_lane[2].u_fit_lane: 5 of 314 cells in channel S
  FAIL g_lane[3].u_fit_lane: 11 of 314 cells in channel S

The lanes' registers are counted, since synthesis names no other cell of a lane. Each lane reads its own reference macro (lane j reads u_ref_j, all four enabled in every issue cycle of the fit), and lanes 2 and 3 take the count halves of the b macros. The placer still pulls them north, toward fit_seq and fit_result, whose nets to and from a lane (about 140, the lane's total, controls and results) outnumber the 64 reference and 16 count bits from the south. Release 1.0 shows the same pull: lane 1, which reads the b and south reference macros, lies in channel N (195 registers) and the middle band (119), and its count path from u_hist_1_b/a_rdata[22] is that layout's worst placed path (+0.816 ns). We made no change for it, since this run places once and the path meets timing. Two fixes are open: a placement region for lanes 2 and 3 in channel S, which needs a setting and a step in the global placement script, or a register on the count word near the b macros, which is an RTL change of the fit schedule.

The RUDY figures come from OpenROAD's RUDY heat map of the placed DEF (``make l4-congestion``, derivative/rudy.tcl), which spreads each net's wire over its bounding box against the Metal2 to Metal5 tracks, in bins of about 7 um. Bins over macros are left out, since there only Metal5 crosses and nearly every bin reads about 100% without any crowding. Demand rose in channel N (mean 22.7% to 26.2%) and in the side columns beside the macro rows (11.4% to 15.0%), where lanes 2 and 3 sit, and fell in channel S (26.2% to 21.3%).

The picture of this placement (``make l4-picture``) showed the release pattern on the larger core; doc/images/pgtrv_l4_placed.png now holds that of run 017. The north band is empty in both layouts, and ring_link sits in the middle band beside ring_regs.

Not checked
-----------

- Clock trees, routing, hold (clocks are ideal) and sign-off of the derivative.
- Equivalence of the derivative's netlist, the scan shift simulation and the floorplan check, which reads the release band table.
- Spare cells, which come with the derivative's layout after the bench is locked.
