Run 009: two-lane synthesis
===========================

Commit f68efe6, synthesis at the slow corner (1.08 V, 125 C) with the func constraints, 4 threads. The same RTL was synthesized with FIT_LANES = 4 and with the new default of 2, so the difference is the lane count alone.

The requirements make the lane count the sizing parameter, accepted from 2 to 6 after trial synthesis. The first synthesis (run 001) measured about 2,650 cells a lane, and four lanes left the chip at 50,003 cells against the estimate of about 32,000, so two lanes come nearest (design review finding F1). Three, five and six lanes need another schedule and were not built.

=======================  ===========  ===========
Figure                   4 lanes      2 lanes
=======================  ===========  ===========
standard cells           50,085       43,815
registers                9,369        8,738
standard-cell area       830,930 um2  745,305 um2
setup estimate (flow)    +0.35 ns     +0.11 ns
=======================  ===========  ===========

The synthesis keeps unit names only on registers, so the units are compared by their registers:

=============================  =======  =======
Unit (registers)               4 lanes  2 lanes
=============================  =======  =======
link_capture                   3,450    3,450
link_rx                        1,096    1,096
hist_bank                      716      716
ring_regs                      682      682
fit_lane, all lanes            1,256    628
merge_tree                     559      559
fit_result                     298      295
fit_seq                        105      105
=============================  =======  =======

Two lanes save 6,270 cells and 85,625 um2, about 3,100 cells a lane with its share of fit_result, so the chip stays 37% over the estimate. The excess is in the leaf queues of link_capture, as in run 001, whose depth follows from the in-step window (plan, section Leaf queue depth). The fit doubles to 32,768 cycles and the result deadline to 33,368 cycles (290 us), and the shortest spot that gets its own result doubles with it (plan, section Fit schedule).

The estimate's slack is a synthesis figure without placement. The latest path is now in the link capture queues, not in a lane. Not checked in this run: placement and timing, which the outline run (run 010) covers.
