pgtrv plan
==========

pgtrv, the prompt-gamma timing range verifier, is a flat IHP SG13G2 chip in a 50-pad ring with eight SRAM macros and two fit lanes, clocked at 115 MHz (8.695 ns). Its planned size is the two-lane synthesis, 43,815 standard cells, above the requirements' estimate of about 32,000 because the leaf queues of the link take about 15,800 cells where the first estimate counted 4,900 for the whole link (first synthesis run record). It sits behind eight scintillator digitizers on a proton-therapy range monitor. For each beam spot it histograms every detector's gamma hits by accelerator RF phase, compares the histograms with reference shapes over 32 trial shifts, and reports the falloff shift of each detector and a beam interlock. This plan is the specification: the ports, frames and registers are in the interface note, and this note gives the data flow, the exact arithmetic, the memories, the clocking and the floorplan, with the sizes and margins derived.

Data flow
---------

Hit words travel one per cycle from the south edge to the two memory channels, and the control and the register ring sit in the middle band.

==============  ==========  ===============================================================
Unit            Clock       Function
==============  ==========  ===============================================================
link_rx         lnk_clk     17 lane deserializers aligned by lnk_frame, a holding register
                            for the whole frame, and a toggle per frame
link_capture    clk         toggle synchronizer, in-step test, leaf queues (12 words per
                            detector, 6 for RF)
merge_tree      clk         eight 2-way merge nodes with 2-entry output buffers
rf_tracker      clk         RF period, IIR filter, glitch rejection, sequential reciprocal
phase_stage     clk         offset, phase multiply, bin, energy window
hist_bank       clk         spot control, swap and clears, spot totals, two read-modify-write
                            pipelines (detectors 0-3 and 4-7)
fit_seq         clk gated   lockstep fit sequence and memory addresses
fit_lane        clk gated   one absolute difference per cycle, SAD and minimum search
fit_result      clk         parabola per detector, result word, interlock decision
result_tx       res_clk     16 nibbles per result
ring_link       ring_clk    frame receiver, hop handling, transmitter
ring_regs       clk         register map, memory windows, soft resets, BIST control
mbist           clk gated   March C- on all eight macros through their BIST ports
==============  ==========  ===============================================================

The wrappers sram_hist, sram_ref, clock_gate, sync_cell, reset_sync and clock_mux hold every macro, clock gate, synchronizer and test clock mux, and pgtrv_chip holds the pads around pgtrv_core.

Datapath arithmetic
-------------------

All widths are exact; the reference model in the testbench follows this section bit for bit.

RF tracker
~~~~~~~~~~

Only RF words with a non-zero low field (crossing words) reach the tracker; they arrive in merged order. The tracker keeps the previous crossing time t_prev, a filtered period F of 20 bits (64 RF periods in 1/16 count), a lock flag, a count of consecutive rejections, the phase reference t_rf and the reciprocal R in use.

For each crossing word with time t and count c:

1. The first crossing after a datapath reset only sets t_prev.
2. Otherwise D = (t - t_prev) mod 2^22. When unlocked, the word is accepted if c = 64 and 16,384 <= D <= 65,535. When locked, it is accepted if c = 64 and abs(D - (F >> 4)) <= (F >> 4) >> 5, about 3%.
3. An accepted word loads F = D << 4 when unlocked and sets the lock; when locked it updates F = F + (((D << 4) - F) >>> 3), with an arithmetic shift of the signed difference. It then makes the pending reciprocal active (if one is pending), sets t_rf = t, and starts the divider on the new F. The rejection count returns to zero.
4. A rejected word increments GLITCH_CNT, sets FLAGS.RF_GLITCH and, when locked, the rejection count. The fourth consecutive rejection clears the lock and the pending reciprocal, and ends the use of the active one: STATUS.PHASE_VALID falls, and RF_RECIP keeps its last value until a new reciprocal is made active.
5. t_prev = t in every case.

The tracker is specified for 64 RF periods of 16,384 to 65,535 counts (62.5 to 250 MHz). Outside that range F wraps, and hits are binned with the clamped reciprocal until four rejections unlock the tracker.

The divider computes R = min(floor(2^42 / F), 2^24 - 1) as pending. So each hit uses the reciprocal of F as it stood after the previous accepted crossing, and the phase is valid from the second accepted crossing after lock. The divider takes 44 cycles. If an accepted crossing arrives while it is still busy, the phase stage holds the merger until it is done, so the rule above holds in every case (this happens only when RF words leave the merger in a burst).

Phase and bin
~~~~~~~~~~~~~

For a hit of detector d with time t and energy e:

- delta = (t - sext(OFFSET[d]) - t_rf) mod 2^22, taken as a signed 22-bit number;
- x = delta * R, a signed 46-bit product;
- bin = x[31:24].

Since R = 2^42 / F and F = 1024 periods in counts, x / 2^24 = 256 delta / period, so bin is the phase in 1/256 of the RF period. The hit is dropped (PHASE_DROP) without a valid reciprocal, and (GATE_DROP) unless EWIN[d].LO <= e <= EWIN[d].HI. Markers never reach this stage.

Histograms
~~~~~~~~~~

Each accepted hit increments count[d][bin] of the active buffer, saturating at 65,535, and the spot total T_d, saturating at 2^24 - 1. BIST leaves both buffers empty and empties the active buffer's totals as well.

Fit
~~~

For each detector d and shift s = 0 to 31 the fit lanes compute

  SAD[s] = sum over b = 0..255 of abs(count[d][b] - ((T_d * ref[d][(4b + s - 16) mod 1024]) >> 16))

with the product of 40 bits, the expected count of 24 bits, and SAD saturating at 2^32 - 1. The sample index wraps because the 256 bins span exactly one RF period (review finding R8). m is the first shift with the least SAD. With A = SAD[m-1], B = SAD[m], C = SAD[m+1] for 1 <= m <= 30:

- n = 4 (A - C), d = A - 2B + C, where d >= 1 because m is the first minimum;
- delta8 = sign(n) * floor((2 abs(n) + d) / (2 d)), the vertex of the parabola rounded half away from zero, between -4 and 4;
- shift_d = 8 (16 - m) - delta8, between -116 and 124.

The result byte is shift_d when T_d >= MIN_COUNT and 1 <= m <= 30, and 0x80 otherwise. The interface note (section Interlock) gives the decision that uses it.

Memories
--------

=======================  ====================  =================================================
Memory                   Macros                Organization
=======================  ====================  =================================================
histogram buffer k       u_hist_k_a (det 0-3)  RM_IHPSG13_2P_512x32_c2_bm_bist; word {det[1],
(k = 0, 1)               u_hist_k_b (det 4-7)  bin[7:0]}; det[0] selects the 16-bit half
reference                u_ref_0 .. u_ref_3    RM_IHPSG13_1P_512x64_c2_bm_bist; macro {det[2],
                                               det[0]}; row {det[1], k[9:2]}; sample k[1:0]
=======================  ====================  =================================================

Read-modify-write
~~~~~~~~~~~~~~~~~

A hit reads port A of the active buffer's macro in cycle t, the read data is registered at the macro pins in t+1, the incremented word is formed in t+2 and written through port B in t+3. A read and a write to one address on the same edge are not resolved by the 2P macro, so the macro data is never used for an address with a write in flight. Every read address is compared with the writes issued by the hits of cycles t-1, t-2 and t-3 (to the same buffer), and the youngest match supplies the whole word, since two detectors share a word (review finding R1). The model of this pipeline checks every count cycle by cycle (models note).

Fit schedule
~~~~~~~~~~~~

FIT_LANES is 2, the value nearest the size estimate among those the requirements accept (two-lane synthesis run record). Lane L fits detectors 4 L + q for q = 0..3. Lane 0 reads the a macro of the frozen buffer and reference macros u_ref_0 and u_ref_1, lane 1 the b macro and u_ref_2 and u_ref_3, so each lane needs only the macros on its own side of the middle band. The sequencer loops q = 0..3, s = 0..31, b = 0..255, so the fit takes 4 x 32 x 256 = 32,768 cycles. In pass q, shift s of bin b reads row {q[1], (b + s[4:2] - 4) mod 256} of reference macro {L, q[0]} and sample s[1:0] of it, and count word {q[1], b} with half q[0]. Only the two reference macros of the pass (u_ref_0 and u_ref_2 for even q, u_ref_1 and u_ref_3 for odd q) are enabled.

Two lanes double the fit against the four first planned, so the shortest spot that is sure of its own result is 33,388 cycles (290.3 us) rather than 148 us, and the interlock decision comes about 285 us after the spot strobe. Shorter spots make the swaps wait and merge (interface note, section Control and spot sequence). The beam's shortest spot must be confirmed against this figure at integration.

The RTL also builds FIT_LANES = 4, the first plan: lane j works on detector 4 j[1] + 2q + j[0] and reads reference macro j, lanes 0 and 1 share the count word of the a macro and lanes 2 and 3 that of the b macro, and q runs 0..1 (16,384 cycles). The four-lane build is the derivative of release 2.0 (section Release 2.0: the four-lane derivative). Three, five or six lanes would need lanes to share rows and count words in another schedule and are not built.

After its 32 shifts a lane hands (A, B, C, m) to fit_result, whose shared sequential divider forms delta8. The hand-over stays valid for the 256 cycles of the lane's next first shift, and the two lanes finish together, so the second job waits about 10 cycles. With two lanes a pair of detectors finishes every 8,192 cycles, so only the last two divisions remain at the end of the fit.

Macro read budget
~~~~~~~~~~~~~~~~~

The slow clock-to-output of the macros is 6.3 to 6.74 ns (clock slew up to 0.6 ns). The period less 3% uncertainty leaves 8.434 ns; less 6.98 ns with 5% derate and 0.34 ns of scan flip-flop setup, 1.1 ns remain, of which 0.5 ns must stay as slack. Wire, skew and clock derate share the remaining 0.6 ns (review finding R11), so the read registers sit at the macro pins inside the wrappers, each macro's clock pins and its read registers hang on one clock buffer with a slew aim of 0.2 ns, and BIST compares these registers, never the raw outputs. A_DLY and B_DLY are tied high.

Sizes and margins
-----------------

Leaf queue depth
~~~~~~~~~~~~~~~~

A detector may run up to 640 ns ahead of RF and its merge partner up to 640 ns behind. The early channel's words then wait up to 1,280 ns, four frames of two words, for the late one, and the merger model shows that ties and the frame arrival add a fifth frame and the current one: with detector 0 at -640 ns and detector 1 at +640 ns in every frame, detector 1's words wait five frames and its queue reaches exactly 12 words. So 12 is the need, with no margin. RF sits at the root and waits only for the slowest detector, at most 640 ns behind; the model reaches 4 words when both detectors lag by the full window, so the 6-word RF queue leaves 2 spare. An 8-word detector queue overflows in the fifth frame of that case, and an 11-word one in the sixth (models note). The link delivers at most 17 words per 320 ns (0.46 per core cycle), so the merger drains a frame in about 20 cycles.

Result latency
~~~~~~~~~~~~~~

A strobe that does not wait is taken two or three cycles after the spot edge and swaps two cycles later with no hit in the pipeline, or once the phase and read-modify-write pipeline has drained (about 12 cycles). The fit then takes 65,536 / FIT_LANES cycles, the divisions of the last pass, the result word and the 16 beats at clk/2 follow, and the last beat leaves 32,836 to 32,838 cycles after the spot edge with two lanes and no hit in the pipeline. Section Release 2.0 gives the steps exactly for both lane counts.

The requirement is 65,536 / FIT_LANES + 600 = 33,368 cycles (290.1 us at 8.695 ns). The frozen buffer's clear (256 cycles) follows the result, and its last cycle comes 33,090 or 33,091 cycles after the swap (interface note, section Control and spot sequence). The next swap comes two cycles after that at the earliest, so no hit is ever dropped for a clear (review finding R3). With four lanes the bench measures 16,482 cycles against 16,984, and the clear's last cycle comes 16,726 or 16,727 cycles after the swap (section Release 2.0: the four-lane derivative).

BIST
~~~~

March C- has ten operations per address, {up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0}, so a 512-word port takes 5,120 cycles. The two-port macros run it on port A and then on port B, and all eight macros run in parallel, so a run takes 10,240 cycles and a few more for the pipeline. Starting it and reading the result over the ring adds about two frames (1,300 core cycles), well within the 25,000 allowed.

Scan
~~~~

Every flip-flop is swapped to a scan flip-flop with asynchronous reset after the floorplan and stitched by location after global placement into four chains of equal length within 5%. The chain length is a quarter of the flip-flop count from synthesis.

Clocks and resets
-----------------

=========  =========  =====================================================================
Clock      Period     Source and tree
=========  =========  =====================================================================
clk        8.695 ns   west pad at mid-height; roots the core tree; 40 ns in shift mode
lnk_clk    10 ns      south pad; small tree over link_rx beside the link pads
ring_clk   100 ns     north pad; small tree over ring_link
res_clk    17.39 ns   clk/2 from a divider in result_tx, forwarded on its port; result_tx's
                      data registers run on it, so data and forwarded clock share one clock
=========  =========  =====================================================================

lnk_clk, ring_clk and clk are asynchronous to each other, as are spot and interlock. The crossings are the link frame toggle (with the frame held stable for a whole frame beside it), the ring request and acknowledge toggles (with their fields held beside them), spot, and the deassertion of rst_n and of the soft resets. All use sync_cell, and each reset enters its domain through reset_sync: asserted at once, released after two edges of that domain's clock.

In test mode clock_mux cells put every domain on clk, so the four chains need no lockup latches. Every flip-flop's asynchronous reset then comes straight from rst_n, through a mux in reset_sync and in each soft-reset generator (review finding R5). Clock gates take scan_en on their test pin, and macro enables are held off while scan_en is high.

Floorplan
---------

The macros cover 1.203 mm2 (four 685.49 x 219.77 um and four 784.48 x 191.34 um). The floorplan script sizes the core from the synthesized netlist, so the side follows the design. For the two-lane netlist it gives:

- standard cells from synthesis: 745,671 um2, with 8,738 flip-flops;
- the scan swap adds 14.51 um2 per flip-flop, 126,798 um2, which gives 872,469 um2;
- the layout grows this by the 8% that the four-lane layouts grew from the scan netlist to the routed design (964,475 to 1,042,003 um2, first synthesis and sign-off fixes run records), and a margin of 2% is added: 872,469 x 1.08 x 1.02 = 961,112 um2;
- with the macros at a 51.5% target the side is sqrt((1,203,010 + 961,112) / 0.515) = 2,050 um, rounded up to 2,056.32 um, a multiple of 30.24 um so that rows (3.78 um) and tracks (0.48 and 0.42 um) start together at the core corner;
- the die adds 362.88 um on each side (140 um for the seal ring and bond pads, 180 um of pad and 42.88 um for the core supply ring), which gives 2,782.08 um.

The predicted utilization is 51.2% against the limit of 52%. The macro stack needs 1,962 um, the widest row 1,609 um and the south pads 1,594 um, so utilization sets the side. The four-lane netlist, sized with a 20% allowance, gave a core of 2,177.28 um and a final utilization of 47.4% (whole sign-off run 007); the 8% now used is that layout's measured growth.

Final outline
~~~~~~~~~~~~~

The outline is fixed at RTL freeze, and ECO 1 keeps it. The final layout of the two-lane chip (release 1.0 sign-off, run 011, commit c3ca05c) gives the figures below; release 1.1 (run 013, commit a67c3de) has 949,886 um2 of standard cells (53,169 cells) and 50.9% of the core, the rest unchanged.

==========================  ==============================================
Item                        Value
==========================  ==============================================
die                         2,782.08 x 2,782.08 um (7.740 mm2), square, against the goal of at
                            most 7.74e6 um2
core                        2,056.32 x 2,056.32 um, 362.88 um in from each die edge
standard-cell area          946,607 um2 (52,804 cells with the clock tree, repair and scan)
macro area                  1,203,010 um2
utilization                 50.8% of the core, against the limit of 52%
pads                        50 pad cells 140 um in from the die edge, bond pads outside them
==========================  ==============================================

The floorplan check reads these figures from the final DEF (make check-floorplan-final).

Macros keep R0 or MX so that their pins face a channel. From south to north:

===================  ===========  ===============================================================
Band                 Height (um)  Contents
===================  ===========  ===============================================================
south band           300          link_rx beside the link pads, link_capture, merge_tree,
                                  rf_tracker, phase_stage
reference row S      191          u_ref_2, u_ref_3, pins up
channel S            230          fit lane 1, read registers, read-modify-write for detectors
                                  4-7, BIST comparators
histogram row S      220          u_hist_0_b, u_hist_1_b, pins down
middle band          230          ring_regs, fit_seq, fit_result, mbist controller, result_tx
                                  toward the east pads
histogram row N      220          u_hist_0_a, u_hist_1_a, pins up
channel N            230          fit lane 0, read registers, read-modify-write for detectors
                                  0-3, BIST comparators
reference row N      191          u_ref_0, u_ref_1, pins down
north band           rest         ring_link beside the ring pads
===================  ===========  ===============================================================

Each macro row is centred. The reference rows keep 40 um between their two macros, and the histogram rows 120 um with no cell rows in the gap, because the vertical wires between the middle band and the channels funnel through those gaps (second layout run record). This leaves side columns of about 200 to 300 um, through which the hit stream and configuration reach the north channel; both are registered and can take extra pipeline stages.

The power grid has a core ring on TopMetal1 and TopMetal2 fed from the VDD and VSS pads, TopMetal2 and TopMetal1 straps, Metal5 straps across the macros' Metal4 supply pins, and Metal1 rails. Signals stay on Metal1 to Metal5, the chip's signal ports included, which sit on the Metal5 shape of their pad pins. Each supply net is fed at its pads, where every supply pad's pin strip on TopMetal2 at the pad's outer edge is a pin of the net. TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for over 50 um.

Release 1.1: ECO 1
------------------

Release 1.0 is signed off with two fit lanes. A spot of 33,388 cycles (290.3 us) or more is then sure to get its own result: the fit, result and clear of a swap end within the result deadline of 33,368 cycles after it (33,090 or 33,091 in the chip, section Result latency), and a strobe that does not wait swaps within 20 cycles of its edge. A shorter spot can make its swap wait, so hits of the next spot are counted in it (LATE_SWAP), and a further strobe during the wait is merged with it (OVERRUN). In release 1.0 both only set a flag, and the interlock follows the result of the swap that waited about 285 us later. ECO 1 lets the host have the interlock stop the beam at the strobe instead.

Function
~~~~~~~~

We add two enables to ILK_CFG and raise the version in ID to 0x02 (interface note, sections Spot trips and Register map):

===================  =============  ==========================================================
Field                Access, reset  Effect
===================  =============  ==========================================================
ILK_CFG[12]          RW, 0          LATE_TRIP: a taken strobe whose swap waits trips the
                                    interlock in the cycle that sets LATE_SWAP
ILK_CFG[13]          RW, 0          MERGE_TRIP: a strobe merged with a pending swap trips the
                                    interlock in the cycle that sets OVERRUN
ID[15:8]             RO             version 0x02
===================  =============  ==========================================================

A spot trip clears the armed state exactly as a result trip does, and the rules of the interface note's section Interlock hold otherwise, with one more refusal. While LATE_TRIP or MERGE_TRIP is set, an ARM write with bit 0 high is refused as long as STATUS.SWAP_PENDING is set (review finding E1), the drain of a swap that did not wait included (finding E9), and the host simply retries. Without it a host that re-arms about 10 us after a late trip, while the swap still waits, arms onto a buffer that still takes the next spot's hits, and the strobes after it are merged without a further LATE_SWAP. The refusal does not keep the result of the swap that waited from deciding the interlock (finding E5). That result counts every hit up to the swap and is applied if the chip is armed when its first beat leaves, so a host that re-arms as soon as SWAP_PENDING falls lets it decide. The integration notes have the host also wait for STATUS.RESULT_BUSY to fall after the swap.

A strobe that is ignored (datapath disabled, BIST, rst_n, a datapath reset or the clear after either) sets no flag and trips nothing, and a link reset does not block strobes (finding E8). A held buffer (CTRL.HOLD) makes the next strobe wait, so a host that holds buffers while LATE_TRIP is set trips on the next strobe. With both bits 0 the chip behaves as release 1.0 apart from the version. Reserved bits must be written as zeros (review finding E3), because a 1.0 host that wrote ones into bits 13:12 would now enable both trips.

Late swaps in a row
~~~~~~~~~~~~~~~~~~~

The bound for a strobe that never waits counts from the previous swap, not from the previous strobe (review finding E2). A swap that waited goes ahead in the second cycle after the clear before it ends, and its own fit, result and clear then take 33,090 cycles again, so swaps that wait one after another are 33,092 cycles (287.7 us) apart (interface note, section Control and spot sequence, finding E11). After one late swap, spots of 290.3 us or longer can therefore still wait, and trip, for a few spots until the deficit is made up. With one spot of 250 us (28,752 cycles) after a swap and then spots of 300 us (34,503 cycles), each 300 us spot makes up 1,411 cycles:

=======  ===========  ========================
Strobe   Time (us)    Swap waits (cycles)
=======  ===========  ========================
0        0            none
1        250          4,340
2        550          2,929
3        850          1,519
4        1,150        108
5        1,450        none
=======  ===========  ========================

The waits are counted from the cycle in which the strobe is taken to the last cycle of the clear before its swap. Each can be one cycle less or up to two more, with the phase of the strobes against clk and of the swap before them against res_clk, and they hold with no hit in the pipeline at the strobes and a clk period of exactly 8.695 ns. Strobe 4 is taken about 108 cycles before the last cycle of the clear and strobe 5 about 1,302 cycles after it, so the outcome of neither turns on a single cycle.

Change
~~~~~~

The change lies in ring_regs and in the version constant of the package. ring_regs gets the two register bits with their read-back, the ARM refusal, and one term in the clear of the armed state, which takes the late and merged strobe events that already set LATE_SWAP and OVERRUN. No other unit changes, and the result trip, the flags and the spot sequence stay as in release 1.0.

ECO method
~~~~~~~~~~

Release 1.0's layout is signed off, so ECO 1 goes in as an ECO on its routed database. The RTL, bench, constraints and the scripts that build the layout stay as in release 1.0, so make rebuilds the 1.0 database; make checks the rebuilt final DEF against its recorded checksum (eco/release_1_0_def.sha256) before the ECO starts. Only scripts that read a finished layout changed: the hand-off view script takes its parasitics file as a setting, and the scan description generator names the ECO.

- The RTL and bench changes are patches in eco/ (eco1_rtl.patch, eco1_bench.patch), which make applies to a copy under build/eco1/src. The patched copy has its own design description.
- The released synthesis script runs on the release RTL again, with its operators' choices written out, and must give the released netlist byte for byte. The patched RTL is then synthesized following those choices.
- eco/eco1_registers.txt lists the registers whose next state the patch changes: the two new trip bits, armed, FLAGS.REFUSED, the reply status and four read data bits (ID version bits 9:8, ILK_CFG bits 13:12). eco/eco1_cones.py takes their fan-in cones from the patched netlist back to registers, macros, pads and constants. A net whose function the routed database already computes, compared by structure with buffers, delay cells and inverter pairs left out, is taken from the database; the rest is added. Synthesis maps the whole netlist afresh, so the read multiplexers of the four read data bits come out in other gates and are added whole: 470 gates and 2 registers, against 219 cells of the old cones that are swept.
- eco/eco1.tcl edits the routed database: it adds the cells, connects the changed registers, sweeps the gates, buffers and antenna diodes that fed only the old cones, places the new cells by the pins they connect to and legalizes them with every release cell locked, and adds the new registers as scan flip-flops to the chain nearest them (within 5% of the shortest chain). Repair holds every release cell at its size and every net the ECO did not touch as it is. Only the touched nets are routed again, in two rounds with extraction between them.
- The ECO writes its database, DEF, netlists and GDS under build/eco1/flow, so that ``pgtrv_chip`` still judges release 1.0. Its sign-off configuration, ``pgtrv_chip_eco1``, has the locked limits, a frozen table whose start is the release 1.0 final DEF (the sign-off reads layouts only as DEF), and goals on cells moved (none), cells added and nets rerouted.

Release 2.0: the four-lane derivative
-------------------------------------

Release 1.1 keeps two fit lanes, so a spot needs 33,388 cycles (290.3 us) to be sure of its own result, where the requirements' spot rate of about 148 us is the four-lane figure. The derivative ``pgtrv_chip_l4`` is release 1.1 (ECO 1 included) at four fit lanes for beams with short spots. It goes into the same package with the same bond order, pads, clocks, modes and ports, and is laid out afresh on a larger outline. Release 1.1 stays the two-lane part, and releases 1.0 and 1.1 stay buildable.

=================  ==============================================================
Item               Derivative
=================  ==============================================================
level              ``pgtrv_chip_l4``, top module ``pgtrv_chip``
function           release 1.1's, with FIT_LANES = 4
ID                 version 0x02 as in release 1.1, lane byte ID[7:0] = 4; a host
                   tells the parts apart by the lane byte
fit                65,536 / 4 = 16,384 cycles
result deadline    65,536 / 4 + 600 = 16,984 cycles of the spot edge (147.7 us)
shortest sure      17,004 cycles (147.8 us), the deadline and the 20 cycles of the
spot               swap
clocks, modes,     as ``pgtrv_chip``
ports, pads
cells              49,988 standard cells from synthesis (trial synthesis run record),
                   61,769 placed with the clock trees, repair, scan, reset trees
                   and 608 spares (layout trials run record)
die                2,842.56 um square, core 2,116.8 um (8.08 mm2, goal at most
                   8.09e6 um2)
=================  ==============================================================

Sources
~~~~~~~

rtl/ stays frozen at release 1.0 and eco/eco1_rtl.patch as released. make builds the derivative's copy under build/l4/src (``make l4-src``): the release 1.0 RTL, the ECO 1 patch, and every default of FIT_LANES set to 4, so that the copy itself is four-lane and its sign-off bench overrides no parameter. A change that the layout calls for needs a reason from a report and goes into the copy only. The bench is the one of release 1.1 (eco/eco1_bench.patch on tb/), and every run takes its figures and its spot chain from the lane count that ID reports, so one bench serves both parts. Its design description is written by derivative/l4_design.py, which lists every test that the bench dispatches.

Fit at four lanes
~~~~~~~~~~~~~~~~~

Lane j works on detector 4 j[1] + 2q + j[0] for q = 0, 1 and reads reference macro j. Lanes 0 and 1 share the count word of the a macro of the frozen buffer and lanes 2 and 3 that of the b macro, so each count-word read register feeds two lanes and every reference macro is read in every issue cycle of the fit (fit_seq enables all four). The sequencer loops q = 0..1, s = 0..31, b = 0..255, so the fit takes 16,384 cycles. fit_result's divider serves four jobs at the end of the fit instead of two.

Result latency at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a strobe that does not wait, with no hit in the pipeline, the steps are exact:

=================================================  ==============  ==============
Step                                               Two lanes       Four lanes
=================================================  ==============  ==============
spot edge to the strobe being taken                2 or 3          2 or 3
strobe taken to swap                               2               2
fit, 65,536 / L                                    32,768          16,384
the last pass's L divisions, 10 cycles each        20              40
lane pipeline, hand-over and result word load      11              11
load to first beat, with the phase of res_clk      3 or 4          3 or 4
16 beats, first to last                            30              30
spot edge to last beat                             32,836 to       16,472 to
                                                   32,838          16,474
deadline, 65,536 / L + 600                         33,368          16,984
=================================================  ==============  ==============

Hits still in the phase and read-modify-write pipeline at the strobe delay the swap by up to about 12 cycles. The bench measures the last beat 32,842 cycles after the spot edge with two lanes and 16,482 with four (run 020), which leaves 502 cycles to the four-lane deadline. Without hits its first beats come 32,802 and 16,438 cycles after the swap.

Busy figures
~~~~~~~~~~~~

The busy time after a swap follows from the lane count L. The fit takes 65,536 / L cycles, and the last pass leaves L divisions of 10 cycles each to fit_result, so the result word is loaded 65,536 / L + 10 L + 11 cycles after the swap cycle (16,435 with four lanes). The first beat leaves three cycles after the load when the swap cycle ends as res_clk rises and four when it ends as it falls, and the 16 beats and the 256-cycle clear follow, so the clear's last cycle comes 291 or 292 cycles after the load. With no hit in the pipeline at the strobe, it comes 65,536 / L + 10 L + 302 cycles after a swap cycle that ends as res_clk rises, and one cycle later after one that ends as it falls:

=================================================  ==========  ==========
Core cycles, HOLD clear, no hit in flight          Two lanes   Four lanes
=================================================  ==========  ==========
fit                                                32,768      16,384
result load after the swap                         32,799      16,435
clear's last cycle, swap ends as res_clk rises     33,090      16,726
clear's last cycle, swap ends as res_clk falls     33,091      16,727
waiting swaps one after another                    33,092      16,728
result deadline, 65,536 / L + 600                  33,368      16,984
shortest spot sure of its own result               33,388      17,004
last beat after the strobe, bench                  32,842      16,482
=================================================  ==========  ==========

A waiting swap goes ahead in the second cycle after the clear's last cycle, which ends as res_clk rises, so with no hit in the pipeline at either swap, waiting swaps are exactly clear's last cycle + 2 apart (16,728 cycles, 145.4 us, with four lanes). Hits in the pipeline delay a swap by their drain, as they do for a strobe that does not wait. Tests use the figures in cycles; the times in us are rounded. The shortest spot that is sure of its own result is the deadline and the 20 cycles of the swap (17,004 cycles, 147.8 us). The interface note (section Control and spot sequence) gives the rules that these figures serve, and the bench takes them from the lane count that ID reports.

The four-lane spot chain of the bench has one spot of 110 us after a swap and then spots of 156 us, about 12,651 and 17,941 cycles at a clk period of exactly 8.695 ns, the bench's. The strobes are placed at the times of the table, counted from strobe 0, with no hit in the pipeline, and each 156 us spot makes up about 1,213 cycles:

=======  ===========  ========================
Strobe   Time (us)    Swap waits (cycles)
=======  ===========  ========================
0        0            none
1        110          4,077
2        266          2,864
3        422          1,650
4        578          437
5        734          none
=======  ===========  ========================

The waits are counted as in the two-lane table, and each can be one cycle less or up to two more with the phase of the strobes against clk and of swap 0 against res_clk (4,077 to 4,079 for strobe 1). Strobe 5 is taken 775 to 777 cycles after the clear's last cycle, so the outcome of neither strobe 4 nor strobe 5 turns on a few cycles. At 115 MHz exactly (8.6957 ns) the waits move by up to 5 cycles. The bench derives each outcome from the figures at run time. The ring accesses that its spot-trip run makes between strobes bound the short spot to about 101 to 122 us at four lanes.

Floorplan
~~~~~~~~~

The outline is chosen before layout as for release 1.0 (review finding D2). The floorplan script predicts the final cell area from the derivative's synthesized netlist, spares left out, and takes the smallest square on the 30.24 um core grid whose predicted utilization is at most 51.5%:

- standard cells of the netlist 828,455 um2 as the floorplan script measures them, with 9,371 flip-flops, and 135,982 um2 of scan swap;
- predicted final cell area (828,455 + 135,982) x 1.08 x 1.02 = 1,062,424 um2;
- with the macros' 1,203,010 um2 the side is sqrt(2,265,434 / 0.515) = 2,097.4 um, which the grid rounds up to 2,116.8 um (70 steps), for a predicted utilization of 50.6%;
- one step less, 2,086.56 um, would give 52.0%, over both the target and the limit;
- the die adds 362.88 um on each side, 2,842.56 um (8,080,147 um2, under the goal of 8.09e6 um2).

The prediction holds the side until the predicted cell area grows by about 42,000 um2 (4%), less than one fit lane (about 50,700 um2 predicted with its scan swap). The next grid step would give a die of 2,872.8 um (8.25e6 um2), over the goal, so growth beyond that must be met within the 2,116.8 um core, up to the 52% limit (about 64,600 um2 of predicted growth). The final check holds the layout to at most 52% with spares counted.

The derivative has a band table of its own (derivative/l4_settings.tcl), which the floorplan check reads when it judges the derivative (review findings D16 and D19). The trial placement left the release's north band of 240 um empty, since ring_link's 13,000 um2 of cells went to the middle band, while the south band's 444,000 um2 of synthesized link cells filled about 70% of its 302 um. The macro stack therefore moves north until the north band keeps 122 um for the three ring pads' nets, and the south band takes the 117 um that this frees. Each channel keeps the 30.24 um that it gained for its fit lane, since both were under 20% full in the trial. With the release's gaps of 40 um between the reference macros and 120 um between the histogram macros, the vertical wires between the lanes and the middle band, and the hits on their way north, overflowed the gaps at global routing by 1,972 tracks on 1,218 gcell edges. The gaps therefore widen to 100 and 200 um, which the rows' width allows (bands and macro gaps run record).

===================  ===========  ===============================================================
Band                 Height (um)  Contents
===================  ===========  ===============================================================
south band           419.58       link, capture, merge tree, RF tracker, phase stage
reference row S      191          u_ref_2, u_ref_3, pins up, 100 um apart
channel S            262.26       fit lanes 2 and 3, read registers, read-modify-write for
                                  detectors 4-7, BIST comparators
histogram row S      220          u_hist_0_b, u_hist_1_b, pins down, 200 um apart
middle band          230.05       as release 1.0
histogram row N      220          u_hist_0_a, u_hist_1_a, pins up, 200 um apart
channel N            260.29       fit lanes 0 and 1, read registers, read-modify-write for
                                  detectors 0-3, BIST comparators
reference row N      191          u_ref_0, u_ref_1, pins down, 100 um apart
north band           122.40       ring pads' nets
===================  ===========  ===============================================================

A lane has about 140 nets to fit_seq and fit_result in the middle band and about 80 to its macros, so without a constraint the placer drew lanes 2 and 3 into channel N, 2,000 um from the count word they read (trial placement run record). Each pair of lanes is therefore held to the middle of its channel by a placement region, which takes the lanes' registers and the logic cells that feed only them, is as wide as their area needs at the placement density, and leaves four rows beside each macro row to the read registers (lane regions run record).

Reset tree
~~~~~~~~~~

Releases 1.0 and 1.1 reach the reset pins through chains of up to 25 buffers that repair put behind each reset synchronizer (review finding D17). The derivative builds a tree for each of the six synchronized resets in a stage of its own after placement (flow/reset_tree.tcl). The stage takes repair's buffers out, groups the reset pins by band, and clusters each band's pins by bisection into groups of at most 8, the kit's fanout limit, with a buffer at each group's centroid. The levels repeat up to one root per band, and a buffer beside the synchronizer's bypass mux drives the band roots. Every pin of a reset sits at the same depth, and buffers are sized until no tree net passes 0.2 ns of slew at the slow corner, since the recovery time of a reset pin grows with its slew. The tree's buffers and nets are dont_touch and placed FIRM, so later repair neither changes nor moves them. The clk domain's reset reaches its 1,323 pins through 5 levels.

Spare cells
~~~~~~~~~~~

A production derivative carries spares for later metal-only ECOs (review finding D6). A stage after the reset tree (flow/spares.tcl) adds groups of an inverter, NAND2, NOR2, AOI22, MUX2 and buffer, each group with a tie-low and a tie-high cell that hold every input, about 1% of the core cells, so 76 groups and 608 cells (5,378 um2) on the derivative. The groups stand on a grid in each band and channel, in proportion to the band's cells and at least four to a band, and a group inside a lane region joins the region. The spares are dont_touch and FIRM, so that repair neither removes, resizes nor moves them, and they are counted in the final utilization. An ECO that uses one must clear its dont_touch first. The hand-off view spares.csv lists every spare with its cell, band, group, function, place and orientation (flow/spare_list.py), and refuses a layout in which a group lacks one of its cells.

There are no spare flip-flops. Every flip-flop of the kit has an asynchronous reset and needs a clock, and a register with its clock pin tied is unclocked, which the constraint check refuses. A clocked spare would be a tree sink in a domain chosen now and a register that the synthesized netlist lacks, so an ECO that needs a register changes the base layers.

Scan and BIST
~~~~~~~~~~~~~

Four chains within 5% over the derivative's 9,371 flip-flops, in on the same link pads and out on res_d[3:0]. BIST is as in release 1.1, since the four lanes change no macro path.

Release 2.1: clock gating of the four-lane derivative
-----------------------------------------------------

Release 2.0 draws 69.9 mW on the workload at the typical corner (its sign-off run). The flip-flops take about 32 mW of it and the clock tree 13.2 mW, and 7,030 of its 9,371 flip-flops take a clock edge in every cycle while a hold path in front of D (an AOI22 and an inverter, or an A21O and a NOR2B) keeps their value. The leaf queue slots alone, 3,264 flip-flops written about once in a few hundred cycles, take 12.3 mW. Release 2.1, level ``pgtrv_chip_l4_lp``, is release 2.0 with clock gates on the register banks that hold in most cycles, for power, and without the hold paths that the gates replace, for area. Its function is release 2.0's cycle for cycle at the pins, its ID is unchanged (version 0x02, lane byte 4), and the locked bench runs on it unchanged.

=================  ==============================================================
Item               Clock-gated part
=================  ==============================================================
level              ``pgtrv_chip_l4_lp``, top module ``pgtrv_chip``, the limits of
                   ``pgtrv_chip_l4``
RTL                the ungated four-lane copy and derivative/l4_lp_gates.patch,
                   applied by make under build/l4_lp/src (``make l4-lp-src``)
gates              204 added to release 2.0's two, on 5,716 flip-flops
power              at most 55 mW on the workload at the typical corner, a goal in
                   the level's own configuration
cells              37,322 standard cells from synthesis against release 2.0's
                   49,988
die                2,782.08 um square, core 2,056.32 um (7.74 mm2), chosen by the
                   floorplan script's prediction
=================  ==============================================================

Banks and enables
~~~~~~~~~~~~~~~~~

A bank is the set of flip-flops loaded by one enable term. Each bank of 8 or more flip-flops whose enable is false in most cycles gets a gate through the ``clock_gate`` wrapper in the RTL, as the fit lane and BIST gates have, with ``scan_en`` on the gate's test pin. Its register is then written from its new-value logic on every edge of the gated clock, and its hold path goes. Synthesis infers no gate, so that every enable stands in the source. An enable is exactly the register's load condition in release 2.0: the OR of every condition under which release 2.0's always block assigns the register, with saturation compares, auto-increments and the divider's conditional steps (review finding G1). Where an enable is shared by several words, each word gets a gate of its own on the same enable, so that each gate sits with its word.

====================  =====  ======  ====================================================  =====
Bank                  Gates  Flops   Load condition                                        Reset
====================  =====  ======  ====================================================  =====
leaf queue slots      102    3,264   push to the slot's queue with the write pointer at    no
(link_capture)                       the slot
lane_word,            2      54      reading; the RF lane word in the lane pipeline        no
marker_time
frame words           17     544     frame complete                                        no
(link_rx, lnk_clk)
total[d]              8      192     swap, BIST running, or a hit of detector d below      yes
                                     24'hFFFFFF
spot_total[d]         8      192     swap                                                  yes
clear_count           1      8       clear running                                         yes
offset[d],            16     288     register write to that detector's word                yes
e_lo/e_hi[d]
chan_en, min_count,   3      46      register write                                        yes
ILK_CFG fields
drop_count[c] and     12     192     drop pulse below 16'hFFFF                             yes
three drop counters
hit, glitch and       3      64      the event (these counters wrap)                       yes
spot counters
ack_data              1      32      every executed request that replies at once, the      yes
                                     reference read's take cycle, the histogram
                                     acknowledge
ref_word,             2      22      window address write, REF_DATA write or reference     yes
hist_word                            take; HIST_ADDR write or good histogram read
fit_result words      12     196     first, second (also each positive divider step),      no
                                     divisor, minimum and detector, work words of each
                                     detector in its write step
result_word,          1      80      result load                                           yes
result_flags
merge node words      16     542     entry 0: popped with both entries full, or a push     no
(word_0/chan_0,                      into a free or popped entry; entry 1: a push behind
word_1/chan_1)                       a kept entry 0
====================  =====  ======  ====================================================  =====

Not gated: link_rx's shift registers, loaded in every cycle; the macro read registers, which hang on their macro's clock buffer for the macro read budget, so a gate in their path would skew them against the macro's clock pin; the synchronizers, reset synchronizers, the clock divider and the result beat registers; flags, which take their set and clear terms in every cycle; the read-modify-write pipeline of hist_bank, loaded in every cycle; and banks under 8 flip-flops. The merge node registers take their enables from the merge handshake, which was the four-lane placement's critical path. They are gated because their enables keep 1.16 ns or more at placement with the gates' clock lead modelled (section Timing of the enables).

A bank whose registers have an asynchronous reset also opens its gate while its own reset is asserted (``|| !rst_n``), as the fit lane gate does, so that a simulation that starts from a random state with the reset already low still clears it on a clock edge (review finding G3). A bank with no reset has no reset term: it has no value to take in reset, and a load during reset would change it where release 2.0 holds, which the equivalence run below would refuse.

Equivalence against the ungated copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench has no run that saturates a counter or a total, so it cannot show an enable that misses a saturation compare. For every gated register, wherever its gate is off, the ungated copy's next value must equal its present value. This is proved by an equivalence run of the gated copy against the ungated four-lane copy, register by register, with each gate taken as an enable (``make l4-lp-proof``). Both copies are first synthesized alike for the proof, with every register kept under its source name, and each netlist is proved against its own RTL. The two netlists are then compared with scan_en held at 0, test_mode at 1 and rst_n at 1. The checker compares a register's data input also while its clear is asserted, and a bank whose gate opens in reset takes new data there, which the clear overrides. With test_mode at 1 every reset follows rst_n through its bypass and stays released, and every clock comes from clk through its test mux, while the enables are the same logic as in functional mode. The reset terms are therefore covered by gate-level simulation from random starts, not by the proof. An undecided run fails. ``make l4-lp-proof-bad`` runs the proof on a copy whose gate of drop counter word 3 lacks its saturation term, and passes only if the proof finds that word, and no other register, not equivalent.

Clock structure
~~~~~~~~~~~~~~~

The kit's clock gate has one drive strength, about half a buf_2's, and reaches 150 ps at about 35 fF at the typical corner, so each gate drives tree buffers, or at most 4 flip-flops within about 10 fF of wire (review finding G2). The placement moves each gate to the centre of the flip-flops that it drives, once global placement has placed them, so that the tree below it stays short. The tree builder balances the latency at each gate's output against the ungated sinks of the same clock, the ECO stage's clock slew repair covers nets that a gate drives, and the clock pin slew limit holds below the gates too. The frame word gates sit on ``lnk_clk``'s tree.

Timing of the enables
~~~~~~~~~~~~~~~~~~~~~

Every enable is checked for setup at the slow corner and hold at the fast corner in func and bist. In shift the gates pass the clock through scan_en, and the reset term puts rst_n on the enable pins, within the 8.695 ns bound that already times the fit gate. Placement times ideal clocks, but after the tree a gate's clock pin leads its flip-flops by about 0.5 ns at the slow corner (the gate and one buffer below it). The gated enables are therefore judged at placement with a latency of -0.5 ns on every gate's clock pin and 0 on its output (``gate_clock_lead``, ``make l4-lp-gate-timing``), and the script fails unless the lead moved the gates' own checks alone. link_rx loads the frame words on the same lnk_clk edge that flips the frame toggle, and clk reads them after the synchronized toggle while they are held for the next frame, so gating their clock with the frame-complete enable keeps the crossing's scheme (review finding G8).

Area and outline
~~~~~~~~~~~~~~~~

Taking out the hold paths frees 101,046 um2 of the 828,069 um2 that release 2.0's synthesis gives, the 204 gates' own area included (gate report of the trial synthesis). The cells that layout adds for the gates come on top of the measured 8% growth and the 2% margin: a hold delay cell on each of the 544 frame word paths, whose D pins now hang straight on the shift registers (release 2.0's 544 shift register paths of the same kind took 34), and a tree buffer below each gate, 12,331 um2 in all (review finding G7). The floorplan script then predicts:

- standard cells of the netlist 727,259 um2 as the floorplan script measures them, with 9,371 flip-flops and 135,995 um2 of scan swap;
- predicted final cell area (727,259 + 135,995) x 1.08 x 1.02 + 12,331 = 963,291 um2;
- with the macros' 1,203,010 um2 the side by area is 2,051.0 um, which the grid rounds up to 2,056.32 um (68 steps), for a predicted utilization of 51.2%;
- one step less, 2,026.08 um, would give 52.8%;
- the die adds 362.88 um on each side, 2,782.08 um (7,739,969 um2, under the goal of 8.09e6 um2).

The macro stack sets a floor of its own (review finding G4). With release 2.0's band table the bands and macro rows add up to 2,112.2 um, more than even a 69-step core. The gated trial placement at release 2.0's outline put 273,847 um2 of cells in the south band's 875,394 um2 of rows (31%), 85,000 um2 less than release 2.0, so the south band is cut to the height that holds them at release 1.0's 41% at the width of a 68-step core, 330 um. The stack then comes to 2,022.7 um, under the area's side, so the area decides the outline. The north band takes what is left above the macro stack, 148.9 um. The other bands stay as in release 2.0.

===================  ===========  ===============================================================
Band                 Height (um)  Contents
===================  ===========  ===============================================================
south band           332.64       link, capture, merge tree, RF tracker, phase stage
reference row S      191          u_ref_2, u_ref_3, pins up, 100 um apart
channel S            262.26       fit lanes 2 and 3, read registers, read-modify-write for
                                  detectors 4-7, BIST comparators
histogram row S      220          u_hist_0_b, u_hist_1_b, pins down, 200 um apart
middle band          230.05       as release 1.0
histogram row N      220          u_hist_0_a, u_hist_1_a, pins up, 200 um apart
channel N            260.29       fit lanes 0 and 1, read registers, read-modify-write for
                                  detectors 0-3, BIST comparators
reference row N      191          u_ref_0, u_ref_1, pins down, 100 um apart
north band           148.86       ring pads' nets
===================  ===========  ===============================================================

The prediction leaves about 11,000 um2 of growth before it crosses 51.5% at 68 steps, and 0.8% of the core to the final limit of 52% with spares counted. A 69-step core would give 49.8%, under the 50% that the outline rule aims at. The outline joins the level's limits at the release's RTL freeze.

Power
~~~~~

Gating the slots, frame words, totals, configuration, counters and merge words removes most of their clock-pin power, since their enables are true in well under 5% of cycles, apart from lane_word, the merge tree's root and detector nodes, and the hit counter (31 to 37%). The leaf buffers below the gates stop with them. The figure that counts comes from the sign-off's power check on the bench's workload run, as for release 2.0, and the level's configuration holds it to 55 mW with a goal (review finding G5). Before layout the gain is estimated on the placed databases with the workload's activity from a simulation of the placed netlist, at the typical corner with ideal clocks and no tree (``make l4-lp-placed-power``, ``make l4-placed-power``). The estimate charges flip-flop clock pins about half of what the sign-off's power check charges, and has no clock tree, so only the two placements' difference is meaningful: 47.8 mW for release 2.0's placement against 32.9 mW for the gated one (gated trial placement run record).

Layout of the gated part
~~~~~~~~~~~~~~~~~~~~~~~~

The gated part keeps release 2.0's stages, the outline, the 50 pads in bond order and the band table above. Its spares are release 2.0's groups, 56 of them (448 cells, 1.0% of the core cells), listed in the hand-off view spares.csv. Its reset trees are built by release 2.0's reset tree stage, and scan is four chains of 2,343, 2,343, 2,343 and 2,342 flip-flops (doc/scan_l4_lp.rst). The level's settings (derivative/l4_lp_settings.tcl) add these to release 2.0's flow, each off for the releases:

================================  ==============================================================================
Setting                           Cause (layout trials run record)
================================  ==============================================================================
repairs in sessions of their own  the placement stage's session kept wire values that the router chose on the
(PLACE_REPAIR_SESSION,            global placement and read setup 0.60 ns better than a fresh session on the same
CTS_REPAIR_SESSION)               cells; the setup repair at placement and the tree's repair each start from a
                                  written database, and the stages report from a fresh session (D24, D26)
place_density_boxes               the middle band's stretch between the histogram row gaps, where routes from
                                  the channels turn along the band, is held to 45% at global placement; global
                                  route had 1,808 tracks over the adjusted capacity there, 16 edges short of
                                  real tracks
place_unbuffer_reads              read registers behind timing-driven buffers are unbuffered and moved to their
                                  macro pins, 512 of 512
cts_gate_checks                   a gate drives tree buffers or at most 4 flip-flops within 10 fF (G2); a gate
                                  clock pin over the ECO's slew aim gets a buffer in front
cts_max_slew 0.17,                the tree builds for 0.17 ns at the slow corner, and clock leaves that the
cts_leaf_max_distance 50          legalizer put across a macro from their sinks (up to 400 um) move to them
repair_design_options             the stages' design repair keeps 10% of slew and 15% of capacitance limits in
                                  hand, since the sign-off's slow corner scales the extraction by 1.12
reset_ndr_spacing ``*2``          the reset tree's 352 nets route at twice the spacing (D23)
eco_gate_slew,                    the ECO's clock slew repair covers gate outputs and gate clock pins; a macro
eco_macro_pin_buffer,             input over its slew limit gets a buffer at its pin; cells within 15 um of a new
eco_unlock_window 15              or resized cell stay free in the ECO's legalization
================================  ==============================================================================

Clock tree through the gates. The tree builder takes each gate as a pass-through: the gate's clock pin joins the tree above it, and the bank's flip-flops get a sub-tree below the gate, balanced with the ungated sinks, so every one of a bank's tree buffers sits below its gate. ``make l4-lp-gate-tree`` and ``make l4-lp-gate-tree-routed`` (derivative/gate_tree.tcl) report, gate by gate, what it drives, its flip-flops and buffers below, its clock lead over its flip-flops and its enable's slack, and for each clock its insertion delay and skew over all its flip-flops, gated ones included. On release 2.2's final layout (flow's own extraction, slow corner) 1,634 of the 2,247 tree buffers sit below a gate, every gate drives only tree buffers (at most 8.1 fF of wire), and the gates lead their flip-flops by 0.36 to 1.25 ns, median 0.56 ns, against the 0.5 ns that placement modelled; the longest lead is the fit lane gate's (1,361 flip-flops over both channels). The worst gate enable keeps +0.68 ns at the slow corner after routing, fit_result's second word gate, and the clk tree's skew over all its flip-flops is 278 ps.

Sign-off of the gated part. Release 2.2's final layout adds a third round of the ECO stage (8_2_eco), since the second round's hold repair had left a buffer 230 um from a macro input, over its slew limit at the sign-off's slow corner (run 037). Its whole sign-off passed (run 038): setup +0.544 ns at the slow corner in func and bist and +1.611 ns in shift, hold +0.112 ns at worst, the clock pin slew 119.7 ps at the typical corner, utilization 51.5% with the spares, and 44.50 mW on the workload at the typical corner against release 2.0's 69.87 mW: the clock tree's 13.21 mW fell to 7.02 mW and the flip-flops' 34.41 mW to 15.67 mW, below the 48 to 53 mW that the plan expected, since the leaf buffers below the gates stop with them. The final DEF's checksum is recorded in derivative/release_2_2_def.sha256.

Releases 1.2 and 2.2: repair of the spot totals and the result frame
--------------------------------------------------------------------

Releases 1.2 (two lanes, level ``pgtrv_chip``) and 2.2 (clock-gated, four lanes, level ``pgtrv_chip_l4_lp``) are releases 1.1 and 2.1 with two repairs in the RTL, which make applies to the copies: repair/rtl.patch after the ECO 1 patch, and in the gated copy the regenerated derivative/l4_lp_gates.patch. Nothing else changes in the function, the registers, the ID (version 0x02) or the pins.

- BIST empties the active buffer's spot totals. hist_bank clears total[d] in every cycle while BIST runs, and in the gated copy the same term opens the total's gate, so the first spot after BIST holds only the hits after it, in its histograms and in its totals (section Histograms; memory BIST note, section Protocol over the ring).
- The result port's beat registers take the chip reset alone, as its dividers do. The datapath reset clears only the beat schedule in the clk domain, so res_frame and res_d change only just after res_clk rises, and a datapath reset ends a frame at the next beat (interface note, section Result port). The reset then reaches the pins only through the beat registers, whose inputs are timed from clk and whose outputs the result port's output delay times.

Both parts are laid out afresh from the repaired copies: release 1.2 with the release flow and its settings, as release 1.0 was, and release 2.2 with release 2.1's settings (section Layout of the gated part). Release 1.2 does not use ECO 1's metal change. The bench gains the first spot after BIST in its bist run, with SPOT_TOTAL[0] and SPOT_TOTAL[1] held to the frozen buffer's counts over HIST_DATA, and in its interlock run a datapath reset on every clk edge of a result frame, with a monitor in every run that fails any change of res_d or res_frame away from a rising edge of res_clk (repair/bench.patch, after the ECO 1 bench patch).

The ungated four-lane part (level ``pgtrv_chip_l4``) carries both repairs too, since its copy is the two-lane copy at four lanes; it is the reference of the gated part's proofs (section Equivalence against the ungated copy). It is laid out afresh from its repaired copy with release 2.0's settings (section Release 2.0: the four-lane derivative), and its final layout adds the third ECO round as the gated part's does, since its second round left u_hist_1_b's B_DIN[2] at 0.71 ns of slew against 0.60 ns by the flow's check. Its whole sign-off passed (run 039): setup +0.661 ns, hold +0.065 ns at a histogram macro's write data input, utilization 50.5%, 69.88 mW on the workload (an estimate).
