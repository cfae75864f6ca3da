pgtrv interface
===============

pgtrv takes time-stamped hits from eight two-lane scintillator digitizers and one RF lane, histograms each detector's hits by RF phase during a beam spot, and at each spot strobe fits the frozen histograms against reference shapes. This note gives everything that can be seen at the pins and over the register ring, precisely enough to verify the chip from it. The arithmetic behind each result is in the plan (section Datapath arithmetic), and the names below are used throughout the design.

Ports
-----

All signal pads are 3.3 V I/O cells of the kit. Outputs use 16 mA drivers, since a 4 mA driver gives 14 ns edges into the 10 pF board load.

============  ====  ====  ==========================================================
Port          Dir   Edge  Function
============  ====  ====  ==========================================================
lnk_d[15:0]   in    S     detector lanes; lane l of detector d is bit 2d+l
lnk_clk       in    S     forwarded link clock, 100 MHz
lnk_frame     in    S     high during bit 31 of each 32-bit frame
lnk_rf        in    S     RF lane
clk           in    W     core clock, 115 MHz; scan clock in test mode
rst_n         in    W     chip reset, active low, asserted asynchronously
spot          in    W     spot strobe, asynchronous, rising edge
scan_en       in    W     scan shift enable, 0 in normal operation
test_mode     in    W     test clocking, 0 in normal operation
ring_clk      in    N     register ring clock, 10 MHz
ring_in       in    N     register ring input
ring_out      out   N     register ring output
res_clk       out   E     forwarded result clock, clk/2
res_d[3:0]    out   E     result nibbles
res_frame     out   E     high during the 16 beats of a result
interlock     out   E     beam interlock, high = beam must stop
============  ====  ====  ==========================================================

In shift mode (test_mode = 1, scan_en = 1) the four scan chains enter on lnk_d[0], lnk_d[4], lnk_d[8] and lnk_d[12] and leave on res_d[0] to res_d[3]. The scan description lists the chains.

Pin timing
~~~~~~~~~~

================================  =======================================================
Interface                         Timing at the pins
================================  =======================================================
lnk_d, lnk_frame, lnk_rf          change 1.0 ns to 4.5 ns after the rising edge of lnk_clk,
                                  sampled on the next rising edge
res_d, res_frame                  change after the rising edge of res_clk; the receiver
                                  samples on the next rising edge and needs the data
                                  7.8 ns before it
ring_in                           valid from 45 ns after a rising edge of ring_clk until
                                  the next rising edge
ring_out                          changes at most 45 ns after the rising edge of ring_clk
spot, rst_n, interlock            asynchronous
================================  =======================================================

Link
----

Each lane carries one 32-bit word per frame, most significant bit first, on 32 rising edges of lnk_clk (320 ns). lnk_frame is high with bit 31 of every lane. A frame that is cut short by an early lnk_frame is discarded.

=========  =====================================================================
Bits       Detector word
=========  =====================================================================
[31:10]    timestamp, 15.625 ps per count, wraps every 65.536 us
[9:0]      energy; 0 marks a time marker (the lane had no hit)
=========  =====================================================================

Each detector sends two words per frame, lane 0 no later than lane 1, and every word no earlier than the channel's previous word. A detector with no hit sends a marker stamped with the current time. The RF lane sends one word per frame: bits [31:10] are the time of an RF zero crossing and bits [9:0] the number of crossings since the previous reported one (the digitizer reports every 64th crossing, so this field is normally 64). A frame with no reported crossing carries a marker (field 0) stamped with the current time.

Times are compared modulo 2^22: a is older than b when (a - b) mod 2^22 is 2^21 or more. Equal times are ordered by channel number, detectors 0 to 7 first and RF (channel 8) last.

In-step window
~~~~~~~~~~~~~~

Every detector word, markers included, is tested once, when its frame arrives, against the RF word of the same frame. A word more than 40,960 counts (640 ns) before or after it is out of step: it is dropped, counted in the channel's drop counter and flags OUT_OF_STEP. When both words of a channel's frame are dropped, a marker stamped 40,960 counts before the RF word is queued in their place, so that the channel keeps advancing and never holds the merger. A disabled channel (CHAN_EN bit 0) queues nothing and never holds the merger. Its words are neither tested nor counted in DROP, and the words that it had queued before it was disabled stay in its leaf queue, leave the merger in order and are histogrammed. RF words are never dropped by this test.

The lanes of a frame are tested one a cycle once the frame is complete, so its drops and overflows reach DROP, OUT_OF_STEP and LINK_OVF within 25 core cycles of the frame's last bit: detector 0's 7 to 9 cycles after it, and detector 7's about 15 cycles later.

When the links stop, their last words stay queued until every live channel delivers later ones. If the links resume after a pause of more than half the timestamp wrap (32.8 us), the new words look older in modular order than those left in the queues and are held behind them. The host must therefore apply a link reset while the links are silent, after they stop and before they resume. lnk_clk may stop while the links are silent, and a link reset applied then ends on the second lnk_clk edge after the clock returns.

Leaf queues hold 12 words for each detector and 6 for RF. A word arriving at a full queue is dropped, counted and flags LINK_OVF. No queue overflows as long as every word of every enabled channel lies within the window (plan, section Leaf queue depth). A channel out of step can make the other channels' queues overflow, since its substitute markers hold their words back.

Merged stream
~~~~~~~~~~~~~

The merger issues at most one word per core cycle. Hits and RF crossings leave in (time, channel) order, and a hit's time is never more than 960 ns behind the latest RF word that has arrived when it leaves. Markers keep their channels moving and are discarded after the merger, so they are not ordered: a substitute marker can leave after newer words and up to 1.92 us late. A node input whose channels are all disabled never holds the node. A hit is histogrammed when the datapath is enabled, the RF phase is valid, and its energy lies in the detector's window (EWIN.LO <= energy <= EWIN.HI). The tests are made in that order, and a hit is counted once, under the first test it fails: PHASE_DROP, then GATE_DROP, then INIT_DROP_CNT for a hit that reaches the histograms while both buffers are being cleared after a reset. Hits while the datapath is disabled are discarded without a count. The RF tracker runs whether the datapath is enabled or not.

Result port
-----------

res_clk runs continuously at half the core clock. One result word of 64 bits is sent per spot as 16 nibbles, bits [63:60] first, with res_frame high for exactly those 16 beats. Between results res_d and res_frame are low. A beat is launched on a rising edge of res_clk and leaves on the next one, where the receiver samples it. A result's interlock decision is applied on the edge at which its first beat leaves, so an ARM write executed before that edge is cleared by the trip.

=========  =====================================================================
Bits       Result word
=========  =====================================================================
[8d+7:8d]  shift of detector d, signed, in 1/8 quarter-bin (about 1.15 ps of phase
           at 106 MHz); 0x80 when the detector is not valid
=========  =====================================================================

MIN_COUNT and ILK_CFG.TOL are read for each detector when its result byte is formed, which happens for two detectors every 8,192 cycles of the fit with two lanes and for four with four lanes, and NMIN when the first beat leaves. A write that changes them while a fit runs applies to the detectors formed after it, so the host changes MIN_COUNT, TOL and NMIN only while no fit runs. An ILK_CFG write that leaves TOL and NMIN as they are may come at any time, and its trip bits apply from the next strobe (section Spot trips). A detector is valid when its spot total is at least MIN_COUNT and its SAD minimum lies at a shift from 1 to 30. A positive shift means that the measured distribution lies later in phase than the reference. For a strobe that does not wait (Control and spot sequence), the result's last beat leaves within 65,536/FIT_LANES + 600 core cycles of the spot edge at the pin: 33,368 cycles (290.1 us) with the two lanes of the chip, 16,984 with four. For a strobe that waits, the same bound counts from its swap.

A datapath reset during a result frame ends it at the next beat: res_frame and res_d fall just after the first rising edge of res_clk after the clk edge on which the reset takes effect, so that a receiver takes only whole beats. rst_n ends the frame at once and holds res_clk low. Either way the rest of the word is not sent, and a word that was loaded but had not started is discarded, so a receiver must drop any frame of fewer than 16 beats.

Interlock
~~~~~~~~~

interlock is high whenever the chip is not armed, and while BIST runs. The armed state is cleared by rst_n, by a datapath reset, by a BIST start, by an ARM write with bit 0 low, and by a trip. It is set only by an ARM write with the key and bit 0 high, which is refused while REF_VALID is low or BIST runs, and from release 1.1 also as long as STATUS.SWAP_PENDING is set while LATE_TRIP or MERGE_TRIP is set (section Spot trips).

A trip happens when a result is sent and at least ILK_CFG.NMIN detectors exceed the tolerance. A detector exceeds it when its spot total is at least MIN_COUNT and either its minimum lies at shift 0 or 31 (the error is beyond the search range) or the magnitude of its shift is more than ILK_CFG.TOL. An edge minimum is still reported as 0x80 in the result word. NMIN = 0 trips at every result. A trip and an ARM write in the same cycle leave the chip disarmed.

Spot trips
~~~~~~~~~~

Release 1.1 (ECO 1) adds two trips on the spot sequence itself. A spot too short to get its own result makes its swap wait, so that hits of the next spot are counted in it, and a further strobe during the wait is merged with it (section Control and spot sequence). In release 1.0 both events only set a flag, and the interlock then follows the result of the swap that waited. The trips let the host stop the beam at the strobe instead.

- With ILK_CFG.LATE_TRIP set, a taken strobe whose swap waits trips in the cycle that sets FLAGS.LATE_SWAP.
- With ILK_CFG.MERGE_TRIP set, a strobe that is merged with a pending swap trips in the cycle that sets FLAGS.OVERRUN.

Only the strobe that makes the swap wait sets LATE_SWAP, and every later strobe before that swap is merged and sets OVERRUN. The flag is set, and a spot trip clears the armed state exactly as a result trip does, at the end of the cycle after the one in which the strobe is taken, so interlock rises at most four core cycles after the spot edge. The trip follows the event, not the flag, so a strobe trips even when its flag is still set from an earlier one. The flags are set whether a trip is enabled or not and whether the chip is armed or not, and a result trip sets no flag. A strobe that is ignored (step 1 of section Control and spot sequence) sets no flag and trips nothing. A buffer held by CTRL.HOLD makes the next strobe wait, so with LATE_TRIP set that strobe trips. The trip bits apply to every strobe taken after the ILK_CFG write that changes them.

A strobe that does not wait also keeps SWAP_PENDING set until its swap, while the pipeline drains, which ends at most 20 cycles after its edge. A second rising edge in that time is merged with it: it sets OVERRUN and not LATE_SWAP, and it trips only with MERGE_TRIP set. Since spot stays high and low for 30 ns each, the second edge comes at least 60 ns (about 7 cycles) after the first, so it can meet the drain only while hits are in the pipeline.

While LATE_TRIP or MERGE_TRIP is set, an ARM write with bit 0 high is refused (FLAGS.REFUSED, op 3) as long as STATUS.SWAP_PENDING is set, the drain of a strobe that does not wait included, and the host simply repeats an ARM write refused then. The refusal follows the trip bits as they stand when the write is executed, so with both bits cleared the chip can be armed while a swap waits. An ARM write with bit 0 low is never refused for a pending swap.

The refusal keeps the chip from being armed while the old buffer still takes hits after a late strobe. It does not keep the result of that swap from deciding the interlock. The result counts every hit up to the swap, those that came after the strobe included, and it is applied like any other if the chip is armed when its first beat leaves. A host that arms again as soon as SWAP_PENDING falls is armed by then. For example, with two lanes, when a spot of 250 us is followed by one of 400 us, the late swap goes ahead about 288 us after the first strobe, the host arms again, the first beat of the mixed result leaves at about 573 us and decides the interlock, and the next strobe at 650 us does not wait. With four lanes a spot of 110 us followed by one of 200 us does the same: the late swap goes ahead about 145 us after the first strobe, the first beat of the mixed result leaves at about 288 us, and the next strobe at 310 us does not wait. A host that wants no such result to decide also waits for STATUS.RESULT_BUSY to fall after the swap before it arms (integration notes, section Spot trips).

With LATE_TRIP and MERGE_TRIP both 0 the chip behaves as release 1.0 apart from the version in ID.

Register ring
-------------

Frames
~~~~~~

Every chip on the board shares ring_clk and passes frames from ring_in to ring_out. The line idles low. A frame is a start bit (1), 48 bits most significant first, an even parity bit and a stop bit (0):

=========  ============  ==========================================================
Bits       Field         Meaning
=========  ============  ==========================================================
[47:44]    hop           0: this chip; 15: broadcast write; 1 to 14: a later chip
[43:42]    op            0 write, 1 read, 2 response, 3 error response
[41:32]    address       register address
[31:0]     data          write data, read data or echoed data
=========  ============  ==========================================================

The parity bit makes the number of ones in the 48 bits and the parity bit even. A frame whose parity is wrong, or whose stop bit is 1, is not executed and is not passed on: ring_out stays idle for that frame, and FLAGS.RING_FRAME_ERR is set. The receiver then ignores its input until it has seen 64 consecutive zeros, counted from the bit after the failed frame's stop bit. It also starts that way after rst_n. Once synchronized it takes a start bit right after a stop bit, so frames may follow each other without gaps. ring_clk may stop while no frame is in flight in either direction and ring_in is low, and the next frame is answered normally.

Forwarding
~~~~~~~~~~

Each chip stores a whole frame and sends it on with its parity recomputed. The outgoing start bit is launched on the fourth rising edge of ring_clk after the incoming stop bit was sampled, which is 54 edges after the incoming start bit was sampled, so the next chip samples it 55 edges after this chip sampled the incoming one. Seen from a host that launches a start bit on ring_in after edge n, the chip's start bit is sampled from ring_out on edge n + 56. A chip therefore sends one frame for every good frame it receives, in the same order.

==================  ==================================================================
Incoming frame      Action and outgoing frame
==================  ==================================================================
op 2 or 3           passed on unchanged
hop 0, op 0 or 1    executed here; replaced by a response with hop 0 and the same
                    address: op 2 with the read data or the written data echoed, or op 3
                    with the request's data if the access is refused
hop 15, op 0        executed here and passed on unchanged, refused or not
hop 15, op 1        passed on unchanged and not executed
hop 1 to 14         hop decremented and passed on, not executed
==================  ==================================================================

Requests cross into the core clock domain by a toggle handshake that finishes well within the four ring cycles before the response's header is sent, so the op field always reflects the outcome. The core clock must run at least eight times faster than ring_clk.

Refused accesses
~~~~~~~~~~~~~~~~

A refused access changes nothing, answers with op 3 and sets FLAGS.REFUSED, plus the flag named here. An access is refused when:

- it writes a read-only or unmapped address, or reads an unmapped one;
- it writes ARM, SOFT_RESET or BIST_CTRL without the key 0x5AC3 in data[31:16] (KEY_ERR);
- it arms while REF_VALID is low or BIST runs;
- it arms while ILK_CFG.LATE_TRIP or MERGE_TRIP is set and STATUS.SWAP_PENDING is set (release 1.1, ECO 1);
- it starts BIST while CTRL.DP_EN is set, while BIST already runs, while a datapath reset is applied, while the frozen buffer is held, or while a swap, fit, result, frozen-buffer clear or reset clear is pending or running;
- it sets CTRL.DP_EN while BIST runs;
- it reads or writes REF_DATA or reads HIST_DATA while BIST runs, or reads HIST_DATA while a datapath reset is applied;
- it reads or writes REF_DATA while the fit runs (REF_CONFLICT);
- it reads HIST_DATA while the frozen buffer or both buffers are being cleared (HIST_CONFLICT).

Register map
------------

Addresses are word addresses. Reserved bits read as zero and are ignored on writes. The host must write them as zeros, because a later release may give them a function. For example a release 1.0 host that wrote ones into ILK_CFG bits 13:12 enables both spot trips on release 1.1. RW1C bits are cleared by writing 1. Where hardware sets a flag in the cycle that a write clears it, the flag stays set.

=======  =============  ======  ===========  ===========================================
Address  Name           Access  Reset        Fields
=======  =============  ======  ===========  ===========================================
0x000    ID             RO      see fields   [31:16] 0x5047, [15:8] version 0x02
                                             (0x01 in release 1.0), [7:0]
                                             FIT_LANES, 2 on pgtrv_chip and 4 on
                                             pgtrv_chip_l4
0x001    CTRL           RW      0            [0] DP_EN datapath enable, [1] HOLD keep
                                             the frozen buffer after the fit
0x002    CHAN_EN        RW      0x000000FF   [7:0] detector channel enables
0x003    STATUS         RO      see fields   [0] INIT reset clear running, [1]
                                             SWAP_PENDING, [2] FIT_BUSY, [3]
                                             RESULT_BUSY, [4] CLEARING, [5] HELD, [6]
                                             BIST_RUN, [7] BIST_DONE, [8] BIST_FAIL,
                                             [9] REF_VALID, [10] ARMED, [11]
                                             INTERLOCK, [12] RF_LOCKED, [13]
                                             PHASE_VALID
0x004    FLAGS          RW1C    0            [0] LINK_OVF, [1] OUT_OF_STEP, [2]
                                             LATE_SWAP, [3] OVERRUN, [4]
                                             RING_FRAME_ERR, [5] REF_CONFLICT, [6]
                                             HIST_CONFLICT, [7] KEY_ERR, [8] REFUSED,
                                             [9] RF_GLITCH, [10] INIT_DROP
0x005    REF_STATE      RW      0            [0] REF_VALID; cleared by a BIST start
0x006    ARM            WO      -            [31:16] key, [0] 1 arms, 0 disarms; reads
                                             return ARMED in bit 0
0x007    SOFT_RESET     WO      -            [31:16] key, [0] link reset, [1] datapath
                                             reset; reads return 0
0x008    BIST_CTRL      WO      -            [31:16] key, [0] start; reads return 0
0x009    MIN_COUNT      RW      0x00000100   [23:0] least spot total for a valid
                                             detector
0x00A    ILK_CFG        RW      0x00000110   [7:0] TOL in 1/8 quarter-bin, [11:8]
                                             NMIN, [12] LATE_TRIP, [13] MERGE_TRIP
                                             (bits 13:12 from release 1.1)
0x010+c  DROP[c]        RO      0            [15:0] words dropped on channel c (0..7
                                             detectors, 8 RF), saturating
0x019    GATE_DROP      RO      0            [15:0] hits outside the energy window
0x01A    PHASE_DROP     RO      0            [15:0] hits without a valid RF phase
0x01B    INIT_DROP_CNT  RO      0            [15:0] hits dropped during a reset clear
0x01C    HIT_COUNT      RO      0            [31:0] hits histogrammed, one into a bin at
                                             65,535 included, wrapping
0x01D    GLITCH_CNT     RO      0            [15:0] RF crossing words rejected
0x01E    SPOT_COUNT     RO      0            [15:0] swaps performed, wrapping
0x020+d  OFFSET[d]      RW      0            [15:0] signed time offset of detector d,
                                             15.625 ps per count
0x028+d  EWIN[d]        RW      0x03FF0001   [9:0] LO, [25:16] HI energy window
0x030    RF_PERIOD      RO      0            [19:0] filtered period of 64 RF cycles,
                                             1/16 count per LSB
0x031    RF_RECIP       RO      0            [23:0] reciprocal in use
0x038+d  SPOT_TOTAL[d]  RO      0            [23:0] hits of detector d in the last
                                             frozen spot, saturating
0x040    RESULT_LO      RO      0            [31:0] last result word, bits [31:0]
0x041    RESULT_HI      RO      0            [31:0] last result word, bits [63:32]
0x042    RESULT_FLAGS   RO      0            [7:0] detector valid, [15:8] detector
                                             exceeds the tolerance
0x050    REF_ADDR       RW      0            [11:0] reference word address
0x051    REF_DATA       RW      -            reference word at REF_ADDR; REF_ADDR then
                                             increments modulo 4,096
0x052    HIST_ADDR      RW      0            [9:0] frozen histogram word address
0x053    HIST_DATA      RO      -            frozen histogram word at HIST_ADDR;
                                             HIST_ADDR then increments modulo 1,024
0x060    BIST_RESULT    RO      0            [7:0] macro failed, [8] done, [9] running
0x061    BIST_CYCLES    RO      0            [15:0] core cycles of the last BIST run
0x068+m  BIST_FAIL[m]   RO      0            [8:0] first failing address, [9] port
                                             (0 A, 1 B), [10] valid
=======  =============  ======  ===========  ===========================================

ID version 0x02 and ILK_CFG bits 13:12 are the register changes of release 1.1 (ECO 1). The four-lane derivative of release 2.0 (pgtrv_chip_l4) has release 1.1's registers and version and reads 4 in ID[7:0], so a host tells the two parts apart by the lane byte. In STATUS, SWAP_PENDING reads 1 from the cycle after the one in which a strobe is taken up to the cycle of its swap, FIT_BUSY while the fit runs, RESULT_BUSY from the swap until the result's last beat has left, CLEARING while the frozen buffer is cleared, and HELD while a fitted buffer is kept by CTRL.HOLD. RESULT_FLAGS follows the rules of section Interlock for the last result.

Macro numbers m in BIST_RESULT and BIST_FAIL: 0 u_hist_0_a, 1 u_hist_0_b, 2 u_hist_1_a, 3 u_hist_1_b, 4 to 7 u_ref_0 to u_ref_3. Counters and flags other than those noted are cleared only by rst_n. SPOT_TOTAL, RESULT_LO, RESULT_HI, RESULT_FLAGS, RF_PERIOD and RF_RECIP show datapath state and are also cleared by a datapath reset. DROP, GATE_DROP, PHASE_DROP and INIT_DROP_CNT saturate at 65,535; GLITCH_CNT, HIT_COUNT and SPOT_COUNT wrap. The reference memories are not reset by any reset, and their contents are unknown after power-up until BIST or the host writes them.

Memory windows
~~~~~~~~~~~~~~

Reference word address a = {detector[2:0], k[9:1]} holds quarter-bin samples k (bits [15:0]) and k+1 (bits [31:16]) of the detector's 1,024 samples, where k is even. Samples are unsigned, scaled so that the samples at k = 4b (b = 0 to 255) of a shape sum to about 65,536. A write reaches half a row of one macro through the bit mask.

Histogram word address a = {detector[2], detector[1], bin[7:0]} of the frozen buffer holds the 16-bit count of the even detector of the pair in bits [15:0] and of the odd one in bits [31:16]. Counts saturate at 65,535.

Control and spot sequence
-------------------------

The chip holds two histogram buffers. The active one takes increments while the other, the frozen one, is fitted, read out and cleared.

1. A rising edge on spot is taken in the core cycle that ends two or three cycles after it. spot must stay high and low for at least 30 ns each. The edge is taken when CTRL.DP_EN is set and BIST is idle, and neither rst_n, a datapath reset nor the clear of both buffers after either is running, and is ignored otherwise. A link reset does not block strobes.
2. If the previous fit, result or clear is still running in that cycle, or the frozen buffer is held, the swap waits (SWAP_PENDING, and FLAGS.LATE_SWAP is set). A further strobe while SWAP_PENDING is set sets FLAGS.OVERRUN and is merged with the pending swap, except in the cycle of the swap itself, where it is a new strobe whose swap waits for the fit that starts. From release 1.1 either strobe can trip the interlock (section Spot trips).
3. For the swap, the merger output is held for the few cycles that the phase pipeline takes to drain, so that every hit issued before the swap counts in the old spot and every later one in the new. With no hit in the pipeline the swap comes in the second cycle after the strobe is taken, and otherwise within 20 cycles of the spot edge. The buffers then swap, the spot totals are frozen into SPOT_TOTAL, and the fit starts on the frozen buffer.
4. The result is sent on res_d and the interlock decision is applied when its first beat leaves.
5. The frozen buffer is then cleared through both ports in 256 cycles, unless CTRL.HOLD is set. A held buffer stays readable until HOLD is cleared, after which it is cleared and a waiting swap goes ahead.

Clearing CTRL.DP_EN stops new strobes and new hits, and lets a waiting or running swap, fit, result and clear finish. With CTRL.HOLD clear, a strobe that comes 65,536/FIT_LANES + 600 core cycles or more after the previous swap never waits, since the result and the clear are over by then. A strobe that did not wait swaps within 20 cycles of its edge, so spots of at least 33,388 cycles (290.3 us) never wait with two lanes, and spots of at least 17,004 cycles (147.8 us) with four. Shorter spots can make the swaps wait, and a strobe during a waiting swap is merged with it (OVERRUN), so the shortest spot the chip resolves is set by the lane count.

The exact busy time decides which strobes wait. With CTRL.HOLD clear and the two lanes of the chip, the last cycle of the clear comes 33,090 core cycles after the swap when the swap's cycle ends as res_clk rises, and 33,091 when it ends as res_clk falls, because the result's beats follow res_clk (16,726 and 16,727 with four lanes). A strobe taken before that last cycle waits, one taken in it may wait or not, and one taken later does not. A swap that waits goes ahead in the second cycle after the last cycle of the clear when no hit is in the pipeline, and otherwise once the pipeline has drained, which takes as long as the drain of a strobe that does not wait. The second cycle ends as res_clk rises, so with no hit in the pipeline at either swap, swaps that wait one after another are exactly 33,092 cycles (287.7 us) apart, and 16,728 cycles (145.4 us) with four lanes. Every figure here is in core cycles, and the times in us are rounded.

The bound counts from the previous swap, not from the previous strobe. A swap that waited goes ahead when the clear before it ends, and its own fit, result and clear then take those 33,090 cycles again (16,726 with four lanes). So after one late swap, spots of 290.3 us or longer (147.8 us with four lanes) can still wait, and with LATE_TRIP set trip, until the deficit is made up. For example, with two lanes, when one spot of 250 us is followed by spots of 300 us, the strobe that ends the short spot waits, and so do the next three. The fourth strobe after it is the first that does not wait (plan, section Release 1.1: ECO 1). With four lanes one spot of 110 us followed by spots of 156 us does the same (plan, section Release 2.0: the four-lane derivative).

HOLD is read when the result's last beat leaves: a clear that has started always completes, and HOLD set during it takes effect at the next result. RESULT_LO, RESULT_HI and RESULT_FLAGS change together when a result word is loaded, a few cycles before its first beat, and hold until the next one. They are read in separate ring frames, so a host that needs both halves of one word reads RESULT_HI, RESULT_LO and RESULT_HI again, and repeats if the two RESULT_HI reads differ.

Where requests meet
~~~~~~~~~~~~~~~~~~~

==================================================  =====================================================
Case                                                Outcome
==================================================  =====================================================
ring access to REF_DATA while the fit runs          refused (REF_CONFLICT); the fit is never delayed
HIST_DATA read of a held or fitted buffer           performed on port B of the frozen buffer
HIST_DATA read during a clear                       refused (HIST_CONFLICT)
HIST_DATA read in the cycle of a swap               order free: the data of either the old or the new
                                                    frozen buffer, consistently for the whole word
REF_DATA access in the cycle of a swap              order free: refused (REF_CONFLICT), or performed
                                                    before the first reference read of the fit
strobe in the last cycle of a clear                 order free: the swap goes ahead, with or without
                                                    LATE_SWAP, and with LATE_TRIP set trips only with
                                                    it (release 1.1)
hits to one word in consecutive cycles, or 2 and 3  every increment counts, including the two halves of
cycles apart                                        one word
equal times on two channels                         lower channel first
strobe during a fit, result, clear or hold          swap waits; LATE_SWAP, and a trip with LATE_TRIP
                                                    set (release 1.1)
strobe while SWAP_PENDING is set, also in the       merged; OVERRUN and no LATE_SWAP, and a trip only
drain of a strobe that did not wait                 with MERGE_TRIP set (release 1.1)
strobe in the cycle of a swap, where                a new strobe, not merged: LATE_SWAP, its swap
SWAP_PENDING still reads 1                          waits for the fit, and a trip with LATE_TRIP set
                                                    (release 1.1)
strobe during rst_n, a datapath reset, the clear    ignored, no flag, no trip
after either or BIST, or with the datapath
disabled
strobe during a link reset                          taken as at any other time, so it can wait and
                                                    trip
strobe in the cycle of the SOFT_RESET write that    order free: its flag is set or not; no swap
starts a datapath reset                             follows, and the chip is disarmed either way
BIST start with the datapath enabled or busy        refused
datapath enable, window access during BIST          refused
datapath reset during BIST                          performed; BIST runs on to its normal end
hardware flag set and RW1C clear in one cycle       flag stays set
counter read while it increments                    order free: the value before or after the increment
ARM write and trip in one cycle                     disarmed
ARM write and spot trip in one cycle (release 1.1)  disarmed, and the write is answered with op 2 or
                                                    op 3 (order free)
ARM write with bit 0 high while SWAP_PENDING is     refused (REFUSED), the drain of a strobe that
set, LATE_TRIP or MERGE_TRIP set (release 1.1)      did not wait included
ARM write with bit 0 high in the cycle in which a   order free: refused, or performed; when it is
strobe is taken, a trip bit set (release 1.1)       performed and the strobe trips, interlock is low
                                                    for exactly one core cycle before it rises, and
                                                    the chip is left disarmed
ARM write with bit 0 high in the cycle of a swap,   order free: refused or performed
a trip bit set (release 1.1)
ARM write with bit 0 low while SWAP_PENDING is set  performed, disarmed
ILK_CFG write in the cycle of a late or merged      order free: the strobe trips by the bit before or
strobe (release 1.1)                                after the write, and sets its flag either way
RW1C clear of LATE_SWAP or OVERRUN in the cycle of  flag stays set, and the strobe trips if its bit is
a late or merged strobe (release 1.1)               set
late or merged strobe while disarmed, a trip bit    flag set, chip stays disarmed
set (release 1.1)
==================================================  =====================================================

Resets
------

No port accepts a transfer while the logic behind it is in reset: link words are ignored, ring frames are neither executed nor forwarded, strobes are ignored during rst_n, a datapath reset and the clear after either (a link reset does not block them), and HIST_DATA reads are refused.

==============  ========================  =============================================================
Reset           Minimum length            Effect
==============  ========================  =============================================================
rst_n           1 us low, with all        every domain; all registers to their reset values; the ring
                clocks running            receiver waits for 64 zeros; both buffers cleared (256 cycles)
                                          before the first hit is taken; interlock high
link reset      self-timed (64 core       link receivers, leaf queues and merger emptied; link words
(SOFT_RESET     cycles, then two link     are taken again from the next lnk_frame; registers, counters,
bit 0)          clock edges)              histograms and the fit are untouched
datapath reset  self-timed (16 core       merger, RF tracker (unlocked), phase stage, histogram control,
(SOFT_RESET     cycles)                   fit and result; both buffers are then cleared (256 cycles, hits
bit 1)                                    dropped and counted in INIT_DROP_CNT); chip disarmed;
                                          registers, flags, references and link queues are kept,
                                          except the datapath status registers named in the
                                          register map
ring resync     64 zeros on ring_in       after a frame error only the ring receiver waits; nothing else
                                          is reset
==============  ========================  =============================================================

The response to the SOFT_RESET write itself is sent normally. res_clk keeps running through a datapath reset. An access in the first cycle after a reset ends is treated like any other.

Each clock domain leaves reset on the second rising edge of its clock after rst_n rises. res_clk is low while rst_n is low and first rises on the fifth rising edge of clk after rst_n rises, when test_mode is low.

In test mode (test_mode = 1) every clock domain runs on clk and every flip-flop's asynchronous reset follows rst_n alone, so that a shifted pattern cannot reset part of a chain.
