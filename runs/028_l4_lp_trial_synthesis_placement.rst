Run 028: trial synthesis, outline and placement of the clock-gated part
=======================================================================

The gated copy (derivative/l4_lp_gates.patch, 204 gates) was synthesized, floorplanned and placed with ``make l4-lp-timing l4-lp-gate-timing l4-lp-congestion l4-lp-densities l4-lp-placed-power THREADS=4`` on the code of commit b157ae1, beside release 2.0's trial synthesis and placement (build/l4, run 023's layout). All figures are from the flow and the project's scripts, not from sign-off.

Synthesis
---------

``make l4-lp-gate-report`` compares the two netlists by unit. A flip-flop with a hold path is an enable flip-flop in synthesis, so the hold paths gone are a unit's enable flip-flops before less those after.

====================  =====  ======  ==========  ============  ==============  =========
Unit                  Gates  Gated   Holds gone  Cells before  Cells after     Freed um2
====================  =====  ======  ==========  ============  ==============  =========
u_link_capture        104    3,318   3,318       14,324        6,099           66,038
u_link_rx             17     544     544         2,384         1,133           10,033
u_merge_tree          16     542     542         4,994         4,077           7,136
u_hist_bank           17     392     392         2,748         2,085           5,439
u_fit_result          13     276     276         2,379         1,739           5,243
u_ring_regs           37     644     644         3,745         3,034           5,205
all units             206    7,222   5,716       49,988        37,322          101,046
====================  =====  ======  ==========  ============  ==============  =========

Release 2.0's two gates already clock 1,506 flip-flops (the fit lanes, fit_seq and BIST), so 7,222 of the 9,371 flip-flops (77.1%) now sit behind a gate. Synthesis counts 37,380 cells against 50,046 for release 2.0 and estimates 0.08 ns of slack at the clock, against 0.17 ns. The freed area includes the gates' own 6,300 um2.

Outline
-------

The first trial placement (gated copy without the merge gates, release 2.0's band table and outline, 70 steps) predicted 48.3% and put 273,847 um2 of cells in the south band's 875,394 um2 of rows (31%), against 358,500 um2 in release 2.0. The band table was derived again from it (review finding G4): the south band holds those cells at release 1.0's 41% at the width of a 68-step core in 330 um, and the floorplan's prediction now adds 12,331 um2 for the cells that layout adds for the gates (review finding G7).

===============================  ==============  ====================
Floorplan figure                 Release 2.0     Gated part
===============================  ==============  ====================
netlist cell area                828,455 um2     727,259 um2
predicted final cell area        1,062,424 um2   963,291 um2
side by area                     2,097.4 um      2,051.0 um
side by macro stack              2,112.2 um      2,022.7 um
core, steps                      2,116.8 um, 70  2,056.32 um, 68
predicted utilization            50.6%           51.2%
one step less                    52.0%           52.8%
die                              2,842.56 um     2,782.08 um
die area                         8,080,147 um2   7,739,969 um2
===============================  ==============  ====================

Placement trials
----------------

Each trial ran the flow from synthesis to detailed placement (about 40 s at four threads). Timing is the fresh session's (``derivative/placed_timing.tcl``), slow corner, ideal clocks, with scan, OCV and uncertainty.

=====================================================  ==========  ==========  =================================
Trial                                                  func (ns)   shift (ns)  Note
=====================================================  ==========  ==========  =================================
band table at 330 um, 68 steps                         +0.244      +0.908      leaf queues 4 to 7 placed north
                                                                               of the middle band
region for link and capture in the south band, gates   -1.371      -0.315      the merge handshake crosses the
moved to their banks                                                           region's edge
region for link, capture and merge tree                -0.587      +0.434      the box outgrows the core's width
gates moved to their banks, no region                  +0.180      +0.878      kept
merge node gates added                                 +0.166      +0.283      merge enables +1.37 ns with the
                                                                               gate lead
slots as a packed array (final RTL)                    -7.094      +0.473      see below
setup repair before legalization                       -3.858      +0.067      the stage read +0.972
setup repair after legalization (final)                +0.330      +0.724      bist +0.330
=====================================================  ==========  ==========  =================================

Without their hold paths the leaf queue slots hang on the link only through the write data, and the placer drew queues 4 to 7 (1,400 flip-flops) north of the middle band, 1,500 um from the link that writes them. A region that held the link and its capture to the south band cost 1.4 ns on the merge handshake, whose nodes it kept out, and one that took the merge tree too outgrew the core's width at the placement density, so neither was kept. Timing met without it, and the queues' wires show in the power estimate below.

With the slots written as a packed array (gated copy run record), the placement came out with hist_bank's read-modify-write paths 7.1 ns short: each half reads macros in both histogram rows, its registers spread over about 900 um, and the path to write_data ran through sg13g2_nand2_1 and nor3_1 cells on 0.1 pF wires, which the stage's design repair does not size. The placement stage now repairs setup when a level sets ``place_repair_timing``, after legalization, and legalizes again. Repair ahead of legalization left -3.86 ns once the cells had moved. The stage's own timing read +0.986 ns where the fresh session reads +0.330 ns on the written database, so the D20 gap between the two is 0.66 ns here, larger than the release's 0.09 to 0.15 ns.

``signoff run signoff/pgtrv_chip_l4_lp.toml --early build/l4_lp/flow/4_place_detail.def`` passes on the placed DEF (constrained 26 of 26, sdc 34 of 34, exceptions 3 of 3, placement not applicable since the kit needs no taps), and so does the early run on the netlist written from the placed database, which CI runs.

The final placement is at 50.1% utilization with the macro read path at +0.840 ns and the write path at +1.196 ns (flow figures, nominal wires). The floorplan and scan check passes (13 of 13: square die, utilization, keep-outs, bands 332.64, 262.26, 230.05, 260.29 and 148.86 um, orientation, pads, layers, scan enable, chain ends, chains 2343/2343/2343/2342, synchronizers, chain description), as do the lanes' check, the flow checks and the equivalence of the placed netlist to the gated RTL.

========================  ==================  ==================
Band                      Placed cells (um2)  Density
========================  ==================  ==================
south band                257,919             38.4%
channel S                 226,047             43.6%
middle band               221,237             49.2%
channel N                 150,601             29.4%
north band                0                   0%
========================  ==================  ==================

Gates and their enables
-----------------------

Global placement now moves each gate to the centre of the flip-flops that it drives (``place_gates_at_banks``). The farthest flip-flop of a gate lies a median 189 um from it, against 274 um before the move.

``make l4-lp-gate-timing`` sets a latency of -0.5 ns on every gate's clock pin and 0 on its output, and checks that only the gates' own checks moved: 824 gate checks came 0.500 ns earlier and none of the other 54,346 endpoints moved. The worst enables at the slow corner, worst of func and bist:

================================================  ==========  ===========
Gate                                              lead 0.5    no lead
================================================  ==========  ===========
u_fit_result/u_second_gate (38-bit sum's carry)   +1.110      +1.610
merge_tree g_pair[0] word_0                       +1.159      +1.659
merge_tree g_pair[0] word_1                       +1.177      +1.677
merge_tree g_pair[3] word_0                       +1.366      +1.866
================================================  ==========  ===========

In shift every gate has over 30 ns. The merge node enables keep over 1.1 ns with the lead, so the merge node registers are gated (review finding G6).

Congestion
----------

RUDY on the placed DEF: 38 bins over 100% in the rows, against 38 for release 2.0's placement, with mean demand of 16.7% in the south band, 26.5% in channel S, 31.1% in the middle band and 21.5% in channel N. doc/images/pgtrv_l4_lp_placed.png is the placement.

Power estimate
--------------

``make l4-lp-placed-power`` and ``make l4-placed-power`` simulate the bench's workload run on the netlist written from each placed database, give every pin the activity of its net (100% of pins known), and report power at the typical corner with ideal clocks and no tree. This is an estimate: the clock tree is missing, and the router's power report charges a flip-flop's clock pin about half of what OpenROAD's does, so only the difference between the two placements is meaningful.

=================  =============  ===========
mW                 Release 2.0    Gated part
=================  =============  ===========
sequential         21.90          9.53
clock network      3.88           1.70
combinational      1.92           1.59
macro              12.78          12.78
pad                7.33           7.34
total              47.81          32.95
=================  =============  ===========

The share of clock edges that each bank's gates pass on the same run (``derivative/enable_activity.py``), from the gate's output toggles over its clock's:

======================================================  =====  =======  =======
Bank                                                    Gates  Mean %   Max %
======================================================  =====  =======  =======
link_capture lane_word                                  1      36.88    36.88
merge tree root node, entry 0                           1      36.84    36.84
merge tree detector node, entry 0                       1      34.67    34.67
ring_regs hit_count                                     1      30.94    30.94
merge tree quad nodes, entries 0 and 1                  4      12.91    17.34
merge tree pair nodes, entries 0 and 1                  8      7.04     8.67
hist_bank total[d]                                      8      3.91     3.93
link_rx frame words                                     17     2.49     2.49
link_capture marker_time                                1      2.17     2.17
merge tree detector node, entry 1                       1      1.99     1.99
ring_regs gate_drop_count                               1      0.99     0.99
hist_bank clear_count                                   1      0.58     0.58
link_capture leaf queue slots                           102    0.36     0.36
ring_regs ack_data, ref_word                            2      0.17     0.19
configuration, counters, spot totals, result, divisor   43     0.05     0.05
other fit_result words, merge root entry 1              12     0.01     0.03
======================================================  =====  =======  =======

The banks at 0.05% open only in reset, through their reset terms, and in the few ring writes of the run's set-up. Release 2.0's fit lane and BIST gates pass 20.6% and 4.3% of edges.

The gated placement draws 14.9 mW less than release 2.0's by this estimate, 11.4 mW of it at the flip-flops and 2.2 mW on the clock nets, with the queue slots' clock pins the largest share. Scaled by the same ratios, release 2.0's sign-off figure of 69.9 mW would come to about 45 to 50 mW, under the 55 mW goal; that is an estimate, and the sign-off's power check on the gated layout decides.

Not run here: the clock tree, routing and any sign-off check on the gated layout, which follow in its layout.
