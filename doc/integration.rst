pgtrv integration
=================

pgtrv is a flat IHP SG13G2 chip (pgtrv_chip) in a 50-pad ring. It takes time-stamped hits from eight scintillator digitizers and one RF lane over a 100 MHz forwarded link, histograms each detector's hits by RF phase during a beam spot, and fits the histograms against reference shapes at each spot strobe. It sends one 64-bit result per spot on a 4-bit port with a forwarded clock and drives a beam interlock. Configuration, reference loading, histogram reads and memory BIST go over a 10 MHz register ring that is daisy-chained through the chips on the range-monitor board. These notes are for the team that puts the chip into the previous part's 56-lead QFN and onto that board.

Release 1.2 is built with two fit lanes (FIT_LANES = 2, the default), and ID bits [7:0] read the lane count. ID bits [15:8] read the version, 0x02 from release 1.1 on and 0x01 for release 1.0. The fit takes 32,768 core cycles, and a result is due within 65,536 / 2 + 600 = 33,368 core cycles of the spot strobe, 290.1 us at 8.695 ns. The layout and sign-off figures below come from release 1.2's sign-off run (run 036). Two lanes make the shortest spot that is sure of its own result 290.3 us, and the interlock decision comes about 285 us after the strobe (plan, section Fit schedule), so the beam's shortest spot must be confirmed against these figures.

Release 2.2 (pgtrv_chip_l4_lp) is the same chip with four fit lanes, for beams with shorter spots, and clock gates for power, on the same die in the same package with the same bond order, pads, clocks and ports. Its own figures are in section Four-lane part below, and the other figures of these notes are release 1.2's.

Package and bonding
-------------------

The pad list in bond order, with each pad's cell, is the pad table of the pads note (pgtrv pads). Pads are numbered counter-clockwise from the west end of the south edge: 1 to 21 on the south edge, 22 to 32 on the east, 33 to 41 on the north and 42 to 50 on the west. The south edge keeps the previous part's order, from west to east: lnk_d[0] to lnk_d[7], lnk_rf, IOVDD, lnk_clk, IOVSS, lnk_frame, lnk_d[8] to lnk_d[15]. The layout reads the same order from flow/pads.tcl, and the pad-order check compares the placed ring with the table.

``make l2-views`` writes the pad list in bond order to build/l2/flow/views/padlist.csv for release 1.2 (``make l4-lp-views`` to build/l4_lp/flow/views/ for release 2.2), one row per pad with its number, edge, port or supply name, instance, cell and bond pad centre (x_um, y_um) in um, in die coordinates with the origin at the lower left corner of the die. The own checks (``make l2-own-checks``, ``make l4-lp-own-checks``) hold its order to the pads note's table and its centres to bondpads.csv, the bond pad step's own list by instance. A signal pad's instance is u_pad\_ and its port, with an index after an underscore (u_pad_lnk_d_0 for lnk_d[0], u_pad_res_clk). The supply pad instances are, in bond order:

=======  ==================  ===========================================================
Net      Pads                Instances
=======  ==================  ===========================================================
VDD      23, 33, 41, 42, 50  u_pad_vdd_e0, u_pad_vdd_n1, u_pad_vdd_n0, u_pad_vdd_w1,
                             u_pad_vdd_w0
VSS      22, 34, 40, 43, 49  u_pad_vss_e0, u_pad_vss_n1, u_pad_vss_n0, u_pad_vss_w1,
                             u_pad_vss_w0
IOVDD    10, 31, 39          u_pad_iovdd_s0, u_pad_iovdd_e0, u_pad_iovdd_n0
IOVSS    12, 24, 35          u_pad_iovss_s0, u_pad_iovss_e0, u_pad_iovss_n0
=======  ==================  ===========================================================

Every bond pad is the kit's 70 um octagon, 7 um off the outer edge of its pad cell on the cell's centre line, so its centre lies 42 um outside the pad cell. Bond pads stand on the pad pitch of their edge, 101 um on the south edge, 185 um on the east and 222 um on the north and west (pads note, section Bond pads). The views check fails when a centre in the file is not at that place against the final DEF.

===========================  ==============================================  =====================
Layout figure                Value                                           Source
===========================  ==============================================  =====================
die                          2,782.08 x 2,782.08 um (7.740 mm2)              run 036
pad cells                    140 um in from the die edge                     run 036
bond pad centres             98 um in from the die edge (140 - 42 um)        run 036
placed standard cells        52,715 (949,563 um2, 50.9% of the core)         run 036
===========================  ==============================================  =====================

The repository holds no package drawing, so these must be confirmed against it:

- the bond order, which the pads note takes from the previous part and leaves to be confirmed;
- the lead of each of the 50 pads, and what the six other leads and any exposed paddle connect to;
- the die size against the cavity, and wire lengths and angles from the bond pad centres of the next layout;
- the 70 um octagonal bond pads on a 101 um pitch on the south edge against the assembly's bonding rules.

Supplies
--------

===========  ==================  ==============================================================
Net          Pads                Use
===========  ==================  ==============================================================
VDD, VSS     five pads each      core supply and ground, 1.2 V, timed from 1.08 to 1.32 V
IOVDD,       three pads each     I/O supply and ground, 3.3 V, timed from 3.0 to 3.6 V, with
IOVSS                            rails through every pad cell, so the west edge has none
===========  ==================  ==============================================================

The core pads feed a ring on TopMetal1 and TopMetal2 and straps across the core. Each supply pad's TopMetal2 pin strip at its outer edge is a pin of its net, and the drop analysis feeds the nets there.

The static drop analysis covered VDD and VSS from those pins through the core ring, straps and rails, on the workload. It gave 0.40% (4.8 mV) on VDD and 0.32% (3.9 mV) on VSS (run 036), against the 3% limit. It left out the pads themselves, with their own current, and everything outside them (bond wires, package and board). IOVDD and IOVSS feed no logic cell or macro and were not analysed, so their drop is that of the pad ring. The power check gave 70.9 mW on the workload at the typical corner, 13.1 mW of it in the macros (run 036). It comes from a zero-delay simulation that leaves glitch power out, so it is an estimate, and no run records an IOVDD current.

Clocks and ports at the pins
----------------------------

==========  ====  ========================  ==================  ==========================================
Clock       Pad   Period                    Setup uncertainty   Source
==========  ====  ========================  ==================  ==========================================
clk         46    8.695 ns (115 MHz),       0.261 ns,           board clock, core and scan clock
                  40 ns in scan shift       1.2 ns in shift
lnk_clk     11    10 ns (100 MHz)           0.3 ns              forwarded by the digitizers with the link
ring_clk    38    100 ns (10 MHz)           3.0 ns              shared by every chip on the ring
res_clk     27    17.39 ns, output          0.522 ns            clk/2 from a divider in result_tx
==========  ====  ========================  ==================  ==========================================

clk, lnk_clk and ring_clk are asynchronous to each other, and every crossing goes through a synchronizer. The only relation between them is that clk must run at least eight times faster than ring_clk, so that a ring request crosses into the core and back within the four ring cycles before its response is sent. spot and rst_n are asynchronous inputs and interlock an asynchronous output. spot is taken on its rising edge, two or three core cycles later, and must stay high and low for at least 30 ns each. With CTRL.HOLD clear, a strobe 33,368 core cycles (16,984 on the four-lane part) or more after the previous swap never waits (interface note, section Control and spot sequence).

res_clk runs continuously and is low while rst_n is low. The clk edge that raises res_clk also toggles the divider whose output clocks the result registers, so res_d and res_frame change just after res_clk rises at the pins. The receiver samples them on the next rising edge of res_clk, one period (17.39 ns) later, and they must be valid 7.8 ns before it. res_frame is high for exactly the 16 beats of a result, and res_d and res_frame are low between results. A datapath reset ends a frame on the next rising edge of res_clk, so the receiver sees only whole beats and drops a frame of fewer than 16.

The budgets at the pins come from constraints/pgtrv_chip.sdc and the port limits in signoff/pgtrv_chip.limits.toml. In func and bist mode the constraints hold test_mode and scan_en at 0, and in shift mode test_mode at 1.

====================  =============================================  ===================================
Port                  func and bist                                  shift
====================  =============================================  ===================================
lnk_d, lnk_frame,     change 1.0 to 4.5 ns after lnk_clk rises,      change 5 to 10 ns after clk rises
lnk_rf                sampled on the next rising edge
ring_in               change up to 45 ns after ring_clk rises,       as lnk_d
                      stable until the next rising edge
scan_en               held at 0                                      as lnk_d
res_d, res_frame      change after res_clk rises, valid 7.8 ns       strobed 10 ns before the next
                      before the next rising edge                    rising edge of clk
res_clk               clk/2                                          as res_d
ring_out              settled 45 ns after ring_clk rises             as res_d
spot, rst_n           at most 8.695 ns (one core cycle) from the     as func
                      pin to the logic that takes them
interlock             at most 10 ns from its registers to the pin    as func
====================  =============================================  ===================================

Every output is a 16 mA driver (sg13g2_IOPadOut16mA) and every input a sg13g2_IOPadIn, all 3.3 V cells. The constraints load every output with 10 pF and drive every input from a sg13g2_buf_4. A 4 mA driver would give 14 ns edges into 10 pF, which is why every output uses 16 mA. 10 pF lies beyond the output pad's Liberty limit of 2.1 pF but within its delay tables, which reach 15 pF, and the sign-off configuration records this for the output pad pins. Board loads above 10 pF are not timed.

Reset and power-up
------------------

rst_n must be low for at least 1 us with clk, lnk_clk and ring_clk running (interface note, section Resets). It asserts every domain at once, without a clock, and each domain leaves reset on the second rising edge of its own clock after rst_n rises. The interlock's arming register has no defined state before the first reset, so rst_n must be held low from power-up until the supplies and the three clocks are stable. The reference memories are not reset, and their contents are unknown after power-up until BIST or the host writes them.

==================  =========  ==============================  =============================================
Reset synchronizer  Clock      Asserted by                     Logic reset
==================  =========  ==============================  =============================================
u_rst_clk_sync      clk        rst_n                           register map, flags, arming, soft reset
                                                               generators, BIST controller, memory wrappers,
                                                               res_clk divider
u_rst_ring_sync     ring_clk   rst_n                           ring receiver and transmitter
u_rst_lnk_sync      lnk_clk    rst_n, link reset               link deserializers
u_rst_cap_sync      clk        rst_n, link reset               link capture and leaf queues
u_rst_merge_sync    clk        rst_n, link or datapath reset   merge tree
u_rst_dp_sync       clk        rst_n, datapath reset           RF tracker, phase stage, histogram control,
                                                               fit, result word and result registers
==================  =========  ==============================  =============================================

The link reset (SOFT_RESET bit 0) lasts 64 core cycles and two lnk_clk edges, and link words are taken again from the next lnk_frame. The datapath reset (SOFT_RESET bit 1) lasts 16 core cycles, disarms the chip and then clears both histogram buffers in 256 cycles. Both keep the configuration registers, flags and references (the datapath reset clears the datapath status registers), and res_clk runs on through them. The interface note (section Resets) gives the full list.

After rst_n rises, each port first accepts a transfer as follows:

- ring_in: a start bit, once the ring domain is out of reset and ring_in has been low for 64 consecutive ring_clk cycles;
- the link: words, once the link domain is out of reset, but hits reach the histograms only after CTRL.DP_EN is set and the 256-cycle clear of both buffers has ended;
- spot: a strobe, only while CTRL.DP_EN is set, BIST is idle and neither rst_n, a datapath reset nor the clear after either runs (a link reset does not block strobes);
- res_clk: its first rise on the fifth rising edge of clk after rst_n rises (test_mode low), and a result only after a taken strobe;
- interlock: high until an ARM write, which is refused until the host has loaded the references and set REF_VALID.

The register ring on the board
------------------------------

Every chip on the ring takes the same ring_clk. The host drives ring_in of the first chip, each ring_out drives ring_in of the next, and ring_out of the last chip returns to the host. The line idles low, and ring_out is low during and after reset. A frame is a start bit, 48 bits (hop, op, address, data), even parity and a stop bit (interface note, section Frames).

The chip next to the host is hop 0 and the k-th chip after it is hop k. Each chip executes a request with hop 0 and answers it in place, decrements hops 1 to 14 and passes the frame on, passes responses unchanged, and executes and passes on broadcast writes (hop 15). So up to 15 chips can be addressed one by one. A chip stores a whole frame and sends it on, and the next chip samples the forwarded start bit 55 ring_clk edges after this chip sampled the incoming one. A start bit that the host launches after edge n comes back from a ring of N chips on edge n + 1 + 55 N, about 5.5 us per chip (interface note, section Forwarding).

Both ring budgets are 45 ns at the pins, within the 100 ns period. ring_out settles at most 45 ns after ring_clk rises at the sending chip, and ring_in may settle up to 45 ns after ring_clk rises at the receiving chip and must then stay stable until the next rising edge. No part of either budget is set aside for the board. The ring_out trace and any ring_clk skew between neighbours must therefore fit between the chip's own ring_out delay, which the views' Liberty models give per corner, and 45 ns. For hold, ring_clk must not reach a chip later than its neighbour upstream by more than that neighbour's shortest ring_out delay and the trace.

A frame with a wrong parity or a stop bit of 1 is neither executed nor passed on. The chip sets FLAGS.RING_FRAME_ERR and ignores ring_in until it has seen 64 consecutive zeros, counted from the bit after the failed frame's stop bit, and it starts the same way after rst_n. Frames that reach it before then are lost, so the host sees responses go missing. A host that then sends nothing for 64 + 55 N ring_clk cycles after the end of its last frame lets the frames in flight drain and gives every chip its 64 zeros. It can then read FLAGS and repeat the lost accesses.

The interlock
-------------

interlock is high when the beam must stop. It is driven through its pad from two clk-domain registers, the armed state and the BIST run flag, and is low only while the chip is armed and BIST is idle.

=====================================================  ==========
State                                                  interlock
=====================================================  ==========
rst_n low, and after reset until armed                 high
BIST running                                           high
armed                                                  low
after a trip, a datapath reset, a BIST start, an ARM   high
write with bit 0 low, or rst_n
after a late or merged strobe with its trip bit set    high
(release 1.1)
=====================================================  ==========

An ARM write with the key 0x5AC3 in bits [31:16] and bit 0 set arms the chip, and it is refused while REF_VALID is low or BIST runs. A trip happens when a result is sent and at least ILK_CFG.NMIN detectors exceed the tolerance (interface note, section Interlock).

The constraints hold the pin within 10 ns of the deciding registers, with the pad and the 10 pF load, in every mode. A trip clears the armed state on the second clk edge after the edge that launches the result's first beat, so the pin rises within about 27.4 ns (two core cycles and 10 ns) of that edge, before the result's last beat and so within the deadline of 33,368 cycles (16,984 on the four-lane derivative). rst_n drives the pin high without a clock, through the asynchronous assertion of the clk domain's reset synchronizer.

Spot trips (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~

Two fit lanes give every spot of 290.3 us or longer its own result, and four lanes every spot of 147.8 us or longer. A shorter spot can make its swap wait, so its histogram takes hits of the next spot, and a strobe during the wait is merged and has no result of its own. The result that then decides the interlock is that of a mixed spot, and it comes about 285 us after the strobe with two lanes and about 143 us with four. Release 1.1 (ECO 1) can trip the interlock at the strobe instead (interface note, section Spot trips).

A spot trip raises the interlock pin within four core cycles and 10 ns (about 45 ns) of the edge on the spot pin.

For a beam whose spots may be shorter than 290.3 us (147.8 us on the four-lane derivative) we recommend setting both ILK_CFG.LATE_TRIP (bit 12) and MERGE_TRIP (bit 13), for example ILK_CFG = 0x3340 for NMIN 3 and TOL 64. The beam then stops at the first strobe whose spot cannot get its own result, rather than on a result that mixes two spots. After a trip the host:

1. reads FLAGS and RESULT_FLAGS to learn the cause, and clears LATE_SWAP and OVERRUN;
2. polls STATUS until SWAP_PENDING (bit 1) is low, which happens when the waiting swap has gone ahead, and then until RESULT_BUSY (bit 3) is low, which happens when the result of that swap has been sent;
3. arms the chip again with the key;
4. reads FLAGS once more. LATE_SWAP or OVERRUN set again means that a strobe came during steps 2 and 3, and the host then disarms the chip (ARM bit 0 low) and starts again at step 1.

The result of a swap that waited counts the hits that came after its strobe, and it is applied if the chip is armed when its first beat leaves. A host that arms again as soon as SWAP_PENDING falls, without the wait for RESULT_BUSY, therefore lets that result decide the interlock (interface note, section Spot trips). An ARM write while SWAP_PENDING is high is refused (op 3, FLAGS.REFUSED) and is simply repeated later. With CTRL.HOLD clear a waiting swap goes ahead at most 33,093 cycles (287.7 us) after the swap before it, or 16,729 cycles (145.5 us) on the four-lane derivative, and later only by the drain of hits in the pipeline. The bound of 290.3 us (147.8 us) counts from the previous swap, so after one short spot the next few spots of that length or more can still wait and trip until the delay is made up (interface note, section Control and spot sequence). A host that keeps a buffer with CTRL.HOLD for diagnostic reads while LATE_TRIP is set trips on the next strobe.

LATE_SWAP and OVERRUN are set whether a trip bit is set or not and whether the chip is armed or not, and a result trip sets no flag, so the flags alone do not tell a trip. The host tells the two kinds apart as follows, and both can hold after one trip:

===========  ================================================================
Trip         What shows it
===========  ================================================================
spot trip    LATE_SWAP with LATE_TRIP set, or OVERRUN with MERGE_TRIP set, on
             a chip that was armed at the strobe
result trip  at least NMIN of the bits RESULT_FLAGS[15:8] set, for a result
             sent while the chip was armed
===========  ================================================================

ILK_CFG bits 31:14, like every reserved bit, must be written as zeros. Host software for release 1.0 that writes ones into bits 13:12 enables both trips on release 1.1 and must be changed before it drives a release 1.1 chip.

Test
----

test_mode and scan_en must be held low in normal operation. For scan shift, test_mode and rst_n are held high and scan_en is high. The clock muxes then put every domain on clk, every asynchronous reset follows rst_n alone, the clock gates pass clk and the macros stay disabled. clk runs at 40 ns (25 MHz), and the tester budgets are those of the shift column above. The constraints of shift mode time capture (scan_en low) at the same 40 ns.

=====  =========  ========  ===========
Chain  Scan in    Scan out  Flip-flops
=====  =========  ========  ===========
0      lnk_d[0]   res_d[0]  2186
1      lnk_d[4]   res_d[1]  2184
2      lnk_d[8]   res_d[2]  2185
3      lnk_d[12]  res_d[3]  2185
=====  =========  ========  ===========

The chain lengths are those of the scan description (pgtrv scan chains, section Chains), generated from the layout of release 1.2 (run 036). A chain of N flip-flops shows its last flip-flop at res_d first, and the longest chain takes 2186 clocks. Release 2.2's four chains hold 2,342 and 2,343 flip-flops (its scan description). Each scan output reaches its res_d pad through a mux that scan_en switches.

Memory BIST runs over the ring, so a tester or the host needs nothing else (pgtrv memory BIST, section Protocol over the ring). In short:

1. Clear CTRL.DP_EN and wait until STATUS bits 0 to 5 are low.
2. Write BIST_CTRL with the key 0x5AC3 in bits [31:16] and bit 0 set.
3. Poll BIST_RESULT until bit 8 (done) is set, then read its bits [7:0] (one fail bit per macro), BIST_FAIL[m] of any failed macro and BIST_CYCLES.
4. Load the references again, set REF_VALID and arm the chip.

While BIST runs, interlock is high, res_frame stays low and spot is ignored. The bench measured 14,166 core cycles from the first bit of the start frame to the end of the response that reads done, 10,242 of them the test itself, against the 25,000 allowed (runs 036 and 037).

Timing views
------------

Sign-off times three modes at three corners. Each mode's SDC file sets the mode and reads constraints/pgtrv_chip.sdc.

=========================  ===================  ====================  ============================
Corner                     Core                 I/O cells             Sign-off parasitics
=========================  ===================  ====================  ============================
slow_1p08V_125C            1.08 V, 125 C        3.0 V                 maximum RC
typ_1p20V_25C              1.20 V, 25 C         3.3 V                 nominal RC
fast_1p32V_m40C            1.32 V, -40 C        3.6 V                 minimum RC
=========================  ===================  ====================  ============================

=====  ==================================  ==============================================================
Mode   SDC                                 Use
=====  ==================================  ==============================================================
func   constraints/pgtrv_chip.func.sdc     normal operation, the budgets above and the hand-off views
bist   constraints/pgtrv_chip.bist.sdc     the functional constraints, timing the functional paths with
                                           the BIST controller and the macros' BIST ports
shift  constraints/pgtrv_chip.shift.sdc    test clocking, scan shift and capture at 40 ns, tester budgets
=====  ==================================  ==============================================================

``make l2-views`` puts the hand-off views of release 1.2 in build/l2/flow/views/, and ``make l4-lp-views`` those of release 2.2 in build/l4_lp/flow/views/; the own checks hold them to the final DEF and the pad list to the pads note.

==========================================  ====================================================================
View                                        Use
==========================================  ====================================================================
pgtrv_chip.gds                              link to the final GDS, with fill, seal ring and bond pads
pgtrv_chip.lef                              abstract of the die with its pins
pgtrv_chip_slow.lib, _typ.lib, _fast.lib    timing models of the pins at each corner, in func mode, for the
                                            board budgets
pgtrv_chip.func.sdc                         the func constraints as applied to the final layout
constraints/                                the constraints of func, shift and bist as sign-off reads
                                            them
pgtrv_chip.final.v, pgtrv_chip.spef         final netlist and its parasitics
padlist.csv                                 pad number, edge, port, instance, cell and bond pad
                                            centre, in bond order
bondpads.csv                                bond pad centres by instance
==========================================  ====================================================================

The release 1.2 sign-off (run 036) gave a setup slack at the slow corner of +0.965 ns in func and bist and +3.013 ns in shift, and a hold slack at the fast corner of +0.128 ns in func and bist and +0.097 ns in shift. The result's last beat left 32,842 core cycles after the strobe, against 33,368.

These figures rest on estimates or simplified models:

- the Liberty views are timing models made in func mode only, from one extraction applied at all three corners, where sign-off uses its own RC per corner;
- the flow and the views take the macros' fast-corner Liberty at -55 C, against -40 C for the cells and pads;
- the power figure comes from a zero-delay simulation without glitch power;
- the drop analysis leaves out the pads' own current and IOVDD and IOVSS;
- the plan's latency table gives approximate steps, while the run figures are counted by the bench.

Four-lane part
--------------

Release 2.2 reads the same version, 0x02, in ID[15:8] and 4 in ID[7:0], where release 1.2 reads 2, so host software tells the two parts apart by the lane byte and takes the figures of its lane count. Its function is the two-lane part's at four fit lanes, and its clock gates change nothing at the pins (plan, sections Release 2.0 and Release 2.1). Everything else at the pins, in the register map and in these notes holds for both parts, but for the figures below, which come from release 2.2's sign-off run (run 038) unless another run is named.

==================================  ==========================================  ==========================================
Figure                              Release 1.2 (two lanes)                     Release 2.2 (four lanes)
==================================  ==========================================  ==========================================
ID[7:0]                             2                                           4
fit                                 32,768 cycles                               16,384 cycles
result due after the strobe         33,368 cycles (290.1 us)                    16,984 cycles (147.7 us)
last beat after the strobe, bench   32,842 cycles (run 036)                     16,482 cycles
shortest spot sure of its result    33,388 cycles (290.3 us)                    17,004 cycles (147.8 us)
waiting swaps, no hit in flight     33,092 cycles apart                         16,728 cycles apart (145.4 us)
die, pads and bond pads             2,782.08 um square (7.740 mm2)              the same, with every pad cell in the same
                                                                                place
spare gates                         none                                        448 cells in 56 groups (spares.csv)
power, workload, typical (est.)     70.9 mW (run 036)                           44.50 mW
==================================  ==========================================  ==========================================

The requirements' spot rate of about 148 us is the four-lane figure. A spot of 17,004 cycles (147.8 us at 8.695 ns) or more is sure of its own result on release 2.2, and a strobe that comes earlier makes its swap wait until the clear of the previous result ends (interface note, section Control and spot sequence). With CTRL.HOLD clear and no hit in the pipeline, waiting swaps go ahead 16,728 cycles apart, so a beam whose spots are all a little short of 147.8 us falls behind by the difference at each spot. We recommend ILK_CFG.LATE_TRIP and MERGE_TRIP for such a beam (section Spot trips).

The die. Both parts have the 2,782.08 um die, and the 50 pad cells of release 2.2 stand at the same places, with the same cells and orientations, as release 1.2's (compared instance by instance on both final DEFs), so the bond pads, their pitch and the package cavity and bond wires are shared. Release 2.2 carries 56 groups of spare gates for metal-only ECOs, listed in the hand-off view spares.csv with their cells, bands and places (plan, section Spare cells). It has no spare flip-flops.

Power. The sign-off's power check runs the bench's workload on the routed netlist at the typical corner; it leaves glitches out, so the figures are estimates. Against the ungated four-lane layout of release 2.0, the gates cut the clock tree's power by 47% and the flip-flops' by 54%, and leave the macros and pads as they were:

==================================  =====================  =====================
Group (sign-off power report)       Release 2.0 (mW)       Release 2.2 (mW)
==================================  =====================  =====================
clock tree                          13.21                  7.02
sequential                          34.41                  15.67
combinational                       2.14                   1.70
macro                               12.76                  12.76
pad                                 7.35                   7.36
total                               69.87                  44.50
==================================  =====================  =====================

Release 2.0's split is that of its release run (run 025). The gates pass 5.7% of their flip-flops' clock edges on the workload, weighted by flip-flops, by the last column of the hand-off view gates.csv, which comes from the project's own simulation of the workload on the routed netlist (``make l4-lp-final-power``), so that the part's 9,371 flip-flops take 27.3% of the clock edges that they would take ungated. The link's frame word gates count against lnk_clk.

Telling the releases apart. Releases 1.2 and 2.2 read the same ID as releases 1.1 and 2.1, and differ from them at the pins only in the repaired behaviour: the first spot after BIST and a result frame ended by a datapath reset (plan, section Releases 1.2 and 2.2). Releases 2.1 and 2.2 also share the die and pads with the two-lane parts, while release 2.0's die is 2,842.56 um square. The package marking must therefore carry the release; a board that must know it in software can read it from a board-level identifier, as the chip gives none.

Hand-off views. ``make l4-lp-views`` builds release 2.2's views in build/l4_lp/flow/views from its final layout, with spares.csv and gates.csv: each of the 206 gates with its bank, its module, its enable as the RTL writes it, the flip-flops behind it and its share of the workload's clock edges. ``make l4-lp-own-checks`` holds them to the final DEF and the pads note, and shows that damaged copies of the views, the spare list and the gate list's activity fail.
