Run 001: first synthesis and placement at full size
===================================================

Commit d9cd1fb, synthesis at the slow corner (1.08 V, 125 C) with the func constraints, layout stages through detailed placement with the scan swap and stitch, 8 threads. Wires are estimated from the kit's extraction rules and clocks are ideal.

We synthesized the whole chip at once and each unit alone, to see where the cells go before choosing the lane count.

=============  ======  =========  ==========
Unit           Cells   Registers  Area (um2)
=============  ======  =========  ==========
link_capture   15,769  3,450      279,029
ring_regs      3,804   682        63,351
hist_bank      3,523   669        57,436
merge_tree     3,396   559        52,224
phase_stage    2,736   123        30,950
fit_lane (1)   2,644   312        37,818
link_rx        2,374   1,096      64,313
fit_result     2,201   298        32,648
rf_tracker     1,120   169        16,989
mbist          1,062   141        15,794
=============  ======  =========  ==========

The chip came out at 50,003 standard cells (9,359 registers, 828,703 um2) with four lanes, against the requirements' estimate of about 32,000. The excess is in the leaf queues: 3,264 bits of queue in flip-flops, each with a write enable and a share of a 12-way or 6-way read multiplexer, make link_capture alone 15,800 cells where the plan had counted 4,900 for the whole link. The queue depths follow from the in-step window (plan, section Leaf queue depth) and were raised from 8 to 12 by the second review, so we keep them.

Lane count
----------

Each lane costs about 2,650 cells. Two lanes would give about 44,700 cells, still 40% over the estimate, and would double the fit to 32,768 cycles and the shortest spot interval with it. The remaining gap to 32,000 is not in the lanes, so we keep FIT_LANES = 4, the planned value. Three, five and six lanes need another schedule (plan, section Fit schedule) and were not built.

Floorplan
---------

The floorplan script sizes the core from the netlist. The scan swap adds 135,772 um2 (9,359 flip-flops at 14.5 um2 each), the clock tree and repair are allowed 20% and a margin 3%, which predicts 1,181,011 um2 of cells. With 1,203,010 um2 of macros at a 51% target the core side is 2,162 um, rounded up to the 30.24 um row and track grid: a core of 2,177.28 um and a die of 2,903.04 um with the pad ring, bond pad and seal ring room. The macro stack (1,962 um), the widest row (1,609 um) and the south pads (1,594 um) ask for less.

================================  ===========  =========
Figure                            Limit        Run 001
================================  ===========  =========
utilization, netlist                           42.9%
utilization, placed with scan     52%          46.6%
utilization, predicted final      52%          50.3%
setup WNS, func, slow             -0.43 ns     +0.796 ns
setup TNS, func, slow                          0
macro read slack, func, slow      0.5 ns       +1.190 ns
macro write slack, func, slow                  +2.463 ns
================================  ===========  =========

Moving each read register next to its macro output pin after global placement (507 of 512 outputs) took the macro read slack from +0.51 to +1.19 ns.

Not checked in this run: clock trees, routing, hold, the fast corner, and the early sign-off run on the placed DEF, which the sign-off reader could not load because the grid's generated via rules were missing from it.
