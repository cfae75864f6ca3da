pgtrv design review
===================

The plan was reviewed before design work, and again later, by reviewers who had only the requirements and the plan and who worked concrete cases through it. Each finding below was shown with a failing case. The plan and the specification carry the fixes, and the last column names the test or run that covers each one. A bench scenario is named by its run and scenario in the testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Detectors 0 and 1 hit bin 7 two cycles apart; the second read returns the word before the first write lands and the write loses detector 0's increment. At a spacing of three the read and the write meet on one edge of the 2P macro.
     - serious
     - Every read address is compared with all three writes in flight; the youngest match supplies the whole word; macro data is never used for an address being written.
     - histogram pipeline model; bench run `test=histogram`
   * - R2
     - After power-up or a datapath reset mid-spot the active buffer holds random or stale counts, so the first fit and interlock decision are wrong.
     - serious
     - Both buffers are cleared (256 cycles) when rst_n or the datapath reset ends, before any hit is taken; hits in that window are counted in INIT_DROP_CNT.
     - histogram pipeline model; bench run `test=resets` (first spot after each reset); gate simulation from random starts
   * - R3
     - A clear at each swap dropped about 110 hits per spot at the peak link rate.
     - serious
     - The frozen buffer is cleared right after its result, which ends before the earliest next swap; the hold bit keeps it and makes the next swap wait.
     - bench run `test=workload` (shortest strobe interval, every hit accounted for)
   * - R4
     - A digitizer running 2 us behind holds the merger to its own pace; other queues overflow. A lane stuck at zero sends markers at time 0.
     - serious
     - Every detector word is tested on arrival against the RF word of its frame; an out-of-step word is dropped and counted, and a substitute marker keeps the channel moving; queues of 12 and 6 words.
     - merger model; bench run `test=channels` (lagging, stuck and disabled channels)
   * - R5
     - Soft-reset and reset-synchronizer flip-flops sit in the chains; a shifted pattern that sets one resets thousands of flip-flops mid-shift.
     - serious
     - In test mode every asynchronous reset comes straight from rst_n.
     - scan shift simulation with patterns that set every reset-generating flip-flop
   * - R6
     - One bit error in a 4,096-frame reference load misaligns the ring receiver, and data bits are executed as writes, the interlock arm and soft resets included.
     - serious
     - Even parity and a zero stop bit; a failing frame is neither executed nor forwarded and sets a flag; the receiver waits for 64 zeros, also after reset; arm, soft resets and BIST start need a key.
     - bench run `test=ring` (bit flip and dropped bit mid-load, no register changes)
   * - R7
     - A datapath enable written during BIST is accepted; a strobe then fits March patterns and decides the interlock, and after BIST the armed interlock can never assert.
     - serious
     - During BIST: datapath enable and window accesses refused, spot ignored, res_frame low, interlock asserted; after BIST the references are invalid and arming is refused until the host marks them loaded.
     - bench run `test=bist`
   * - R8
     - With samples outside 0..1023 forced to zero, a flat background adds a step to the SAD at the search edges; at 70% background and a true shift of -1.0 quarter-bin the result was -3 instead of -8.
     - serious
     - The sample index is taken modulo 1,024.
     - bench run `test=background` (high flat background, shifts from -5 to +5 quarter-bins)
   * - R9
     - A hop-0 write forwarded unchanged is executed by the next chip too; decremented, it becomes a broadcast.
     - serious
     - An executed request is replaced by a response; responses pass every chip unchanged; hop 15 is never decremented.
     - bench run `test=ring` (modelled chips before and after the device)
   * - R10
     - The plan ruled out 3, 5 and 6 lanes for a wrong reason.
     - minor
     - Reworded: those counts need another schedule that shares rows and count words.
     - first synthesis run record (lane count choice)
   * - R11
     - The macro read budget ignored the 0.5 ns slack target and the scan flip-flop setup.
     - minor
     - About 0.6 ns remains for wire, skew and clock derate; read registers at the pins; slew limit on macro clock pins.
     - macro path slack script
   * - R12
     - Utilization was misquoted, and 4 mA result pads have 14 ns edges at 10 pF.
     - minor
     - Utilization recomputed from synthesis; result pads are 16 mA.
     - floorplan check script; pad list

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Interlock armed with NMIN 3 and a tolerance of 8 quarter-bins; the falloff moves by 20 quarter-bins on every detector, every SAD minimum falls at shift 0 or 31, every detector is reported invalid and the interlock stays released.
     - serious
     - A detector with enough counts and its minimum at the search edge counts as exceeding the tolerance; its result byte stays 0x80.
     - bench run `test=interlock`
   * - S2
     - Detector B runs 530 ns behind RF (legal); healthy detector A's words wait in the queue for B's and are then judged against RF's latest word and dropped.
     - serious
     - Each word is tested once, on arrival, against the RF word of its own frame.
     - merger model; bench run `test=channels`
   * - S3
     - Detector A 600 ns ahead of RF and its merge partner 600 ns behind; A's eight-word queue overflows every fifth frame.
     - serious
     - Detector queues of 12 words; RF queue of 6.
     - merger model; bench run `test=channels`
   * - S4
     - In test mode the former link, ring and core domains run on clk through separate trees, but capture paths between them are timed in no mode.
     - serious
     - Shift mode is timed with scan_en free, so capture paths are timed, with no asynchronous exception between the merged domains.
     - sign-off timing in mode shift
   * - S5
     - A link reset leaves an old word in a merge node; new words 40 us later look older in modular order and block healthy detectors for about 25 us.
     - serious
     - The link reset also empties the merger, which takes new words only after it.
     - bench run `test=resets` (link reset mid-traffic, links resume 40 us later)
   * - S6
     - BIST starts during a fit after the host disables the datapath; the fit reads March data and a false result is sent.
     - serious
     - A BIST start is refused while a swap, fit, result or clear is pending or running; disabling the datapath lets these finish.
     - bench run `test=interlock` (datapath disabled during the fit, BIST start refused, result sent)

Sizing review of the first layout
---------------------------------

The first full layout (four lanes, whole sign-off run 007) was read against the requirements' sizing rules.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The requirements make the lane count the sizing parameter, set after trial synthesis to the accepted value nearest the estimate of about 32,000 cells. Four lanes gave 50,003 cells at first synthesis, about 2,650 a lane, so two lanes come nearer, and the count was never set.
     - serious
     - FIT_LANES = 2 is the default; the sequencer and the lane wiring serve 2 and 4 lanes (plan, section Fit schedule).
     - two-lane synthesis run record; bench at two lanes in sign-off; since release 2.0 the derivative's bench at four lanes in CI
   * - F2
     - The final four-lane layout uses 47.4% of the core against the limit of at most 52%, so the die is 2,903.04 um where 52% gives 2,812.32 um. The floorplan allowed 20% and 3% for growth after scan where the layouts grew about 8%.
     - moderate
     - The growth allowance is taken from the measured growth, and the two-lane core is sized for a final utilization of 50 to 52% (plan, section Floorplan).
     - outline run record; floorplan check on the final layout

Third review: two fit lanes
---------------------------

The two-lane schedule and its effects were reviewed against the requirements and the changed plan. The reviewer worked the latency at the deadline, back-to-back and waiting strobes, the two-lane read schedule (every detector's 256 bins and 32 shifts covered once, no macro port wanted twice in a cycle, the reported detector matching its data), BIST and resets during a fit, and ring accesses during the longer fit, and found these without fault. The latency came to about 32,858 cycles against 33,368 and the clear ends about 259 cycles before the earliest strobe that must not wait.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The result deadline and "a strobe a deadline after the previous one never waits" were stated without condition. A strobe during a fit waits until about cycle 33,123 and its result leaves about 48,979 cycles after it; a strobe a deadline after a strobe that had waited still waits; with HOLD set every strobe waits.
     - moderate
     - The deadline counts from the swap for a strobe that waits; "never waits" holds with HOLD clear and counts from the previous swap (interface note, sections Result port and Control and spot sequence).
     - bench run `test=workload` (spot 1 strobed during the fit of spot 0; spot 2 a deadline after the delayed swap); run `test=histogram` (late spot under HOLD)
   * - T2
     - Two lanes double the shortest spot that gets its own result from 148 us to 291 us, and the interlock decision comes about 285 us after the strobe. Strobes every 148 us make every swap wait and every result mix two spots.
     - moderate
     - Stated in the plan (section Fit schedule) and the integration notes; the beam's shortest spot must be confirmed against 291 us at integration. Two lanes are the requirements' sizing choice (finding F1), and the four-lane build stays simulated.
     - the deadline checks of every bench run at two lanes; the derivative's bench at four lanes (``make ci-l4-bench``, ``make l4-bench-seeds``)
   * - T3
     - A datapath reset during the 16 beats of a result had no stated outcome: the frame could end short or be completed after the chip was disarmed.
     - moderate
     - A datapath reset or rst_n ends the frame at once and a loaded word that has not started is discarded; receivers drop frames of fewer than 16 beats (interface note, section Result port).
     - bench run `test=interlock` (datapath reset before the first beat, in it and in the seventh beat); run `test=resets` (result cut by rst_n)
   * - T4
     - With two lanes detectors 0 and 4 are formed about 8,200 cycles after the swap, so a MIN_COUNT or TOL write in mid-fit could apply to some detectors and not others, with no stated outcome; HOLD set during a clear likewise.
     - minor
     - MIN_COUNT and TOL are read as each detector's byte is formed and NMIN at the first beat; HOLD is read when the last beat leaves and a started clear completes.
     - bench run `test=workload` (MIN_COUNT changed in mid-fit; detectors 2, 3, 6 and 7 take the new value)
   * - T5
     - A REF_DATA access in the swap cycle and a strobe in the last cycle of a clear had no stated outcome.
     - minor
     - Two order-free rows in the interface note (section Where requests meet).
     - not tested: both outcomes are allowed and neither changes a result
   * - T6
     - RESULT_LO and RESULT_HI are read in separate ring frames, so a host can read halves of two results.
     - minor
     - The registers change together at the load; the host reads RESULT_HI, RESULT_LO and RESULT_HI again and repeats on a change (interface note, section Control and spot sequence).
     - not tested: a host rule, with no logic behind it
   * - T7
     - The plan's floorplan arithmetic did not reproduce (1,181,011 um2 against 1,192,091 from its own figures) and did not say which lane count the outline was for.
     - minor
     - The floorplan section gives the formula with the two-lane figures, and the final outline names its run.
     - outline run record; floorplan check on the final layout
   * - T8
     - The interface specified four-lane behaviour that is neither laid out nor signed off.
     - minor
     - The plan states that the four-lane build is simulated only; the chip is the two-lane build.
     - the four-lane workload run in CI until release 2.0, and since then the derivative's whole bench in CI (``make ci-l4-bench``, ``make l4-bench-seeds``)

Fourth review: ECO 1 of release 1.1
-----------------------------------

The review of release 1.0 (run 011) found no sizing or sign-off fault. The plan of ECO 1 (plan, section Release 1.1: ECO 1) and the changed interface note were then given with the requirements to one reviewer who had no part in them. E1 to E4 came from that reading, before the RTL patch. E5 to E14 came from a second reading of the changed specification, made after the bench had been written. The cases named below are those of bench run `test=spot_trips` unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With LATE_TRIP set, a 250 us spot trips at its strobe, and the host arms again about 10 us later while the swap still waits. The old buffer then takes the next spot's hits, the strobes after it are merged without a further LATE_SWAP, and the mixed result decides the interlock.
     - serious
     - An ARM write with bit 0 high is refused as long as STATUS.SWAP_PENDING is set while LATE_TRIP or MERGE_TRIP is set (interface note, section Spot trips).
     - "ARM while the swap of strobe 1 of the chain waits", "ARM 1 cycles after the trip of strobe 2 of the chain", "ARM while the swap waits for HOLD, LATE_TRIP", "ARM while the swap waits, MERGE_TRIP"
   * - E2
     - After one spot of 250 us, spots of 300 us still wait, and with LATE_TRIP set trip, for several swaps, since the bound for a strobe that never waits counts from the previous swap and each waiting swap comes late. The plan did not say so.
     - minor
     - The bound counts from the previous swap, and the plan (section Release 1.1: ECO 1) and the interface note (section Control and spot sequence) work the 250 us and 300 us chain through.
     - the chain of strobes 0 to 5
   * - E3
     - A release 1.0 host that writes ones into the reserved ILK_CFG bits 13:12 enables both trips on release 1.1.
     - minor
     - Reserved bits are written as zeros (plan and integration notes); ILK_CFG reads back 0x3FFF after a write of all ones.
     - register width check of run `test=ring`
   * - E4
     - The plan left open what the frozen check compares the ECO with. The sign-off reads a layout only as DEF, so the routed database cannot serve, and an ECO that wrote its layout into build/flow would make pgtrv_chip judge the ECO instead of release 1.0.
     - minor
     - The start is the release 1.0 final DEF, which make rebuilds and checks against its recorded checksum, and the ECO builds in its own folder (build/eco1).
     - the ECO's sign-off run (run 013): frozen check 7 of 7, start build/flow/pgtrv_chip.def, whose rebuild matched its recorded checksum
   * - E5
     - A 250 us spot is followed by one of 400 us. The late swap goes ahead at about 288 us, the host arms again once SWAP_PENDING falls, and the first beat of the mixed result at about 573 us decides the interlock; the strobe at 650 us does not wait. The specification said that the refusal keeps a mixed result from deciding.
     - serious
     - The result of a swap that waited is applied if the chip is armed by its first beat (interface note, section Spot trips; plan). The host's procedure after a trip waits for RESULT_BUSY to fall after the swap before it arms, and checks FLAGS after arming (integration notes, section Spot trips).
     - "spot B, with the hits after its strobe" (armed once SWAP_PENDING falls, its result trips at the first beat); "spot D, with the hits after its strobe" (the procedure, the result is sent while disarmed)
   * - E6
     - A strobe in the cycle in which a waiting swap goes ahead still reads SWAP_PENDING = 1, but the chip takes it as a new late strobe (LATE_SWAP, LATE_TRIP), not a merged one. No row gave the outcome.
     - minor
     - A row in the interface note (section Where requests meet) and step 2 of section Control and spot sequence.
     - "strobe 7 in the cycle of the swap of strobe 6" and "strobe in the cycle before the swap of strobe 1". The exact cycle is reached because the strobes lie on the clk grid and the figures of E11 fix the swap cycle.
   * - E7
     - A second edge 60 ns to 20 cycles after a strobe that did not wait lands in the drain before its swap: merged, OVERRUN and no LATE_SWAP, a trip only with MERGE_TRIP. The specification did not say so.
     - minor
     - Stated in the interface note (section Spot trips) and as a row; the second edge can meet the drain only while hits are in the pipeline.
     - "second edge in the drain of strobe C, MERGE_TRIP" (amid hits; the result's first beat shows the swap after the second edge and within 20 cycles of the first)
   * - E8
     - Strobes were said to be ignored during "a reset or reset clear", but a link reset does not block them: a strobe during a link reset is taken and can wait and trip. A strobe in the cycle of the datapath reset write may or may not set its flag.
     - minor
     - rst_n, the datapath reset and the clear after either block strobes, and a link reset does not (interface note, sections Control and spot sequence, Where requests meet and Resets; plan; integration notes). The write cycle is order free for the flag, with the chip disarmed either way.
     - "strobe in a link reset after the held spot, LATE_TRIP"; "strobes in a datapath reset and its clear ignored" (in the write cycle, in the reset and in the clear, both trip bits set)
   * - E9
     - The section Interlock refused arming "while a spot trip is enabled and a swap waits", which leaves out the drain of a strobe that does not wait.
     - minor
     - The refusal holds as long as STATUS.SWAP_PENDING is set, the drain included.
     - "ARM in the drain of strobe 5 of the chain" (answered with op 3)
   * - E10
     - The row for an ARM write in the cycle that SWAP_PENDING rises said only that the chip is left disarmed. When the write is performed, interlock is low for one core cycle before the trip, and the bench required op 2 and that pulse.
     - minor
     - The row states the cycle in which the strobe is taken, and the one-cycle low pulse when the write is performed; the bench takes either answer and checks the pin against it.
     - "strobe 4 of the chain"
   * - E11
     - The late swap example (250 us, then 300 us spots: strobes 1 to 4 wait, 5 does not) rested on a busy time of about 33,100 cycles with a 40-cycle margin, so a bench could not derive the outcome from the text.
     - minor
     - Exact figures: the last cycle of the clear comes 33,090 or 33,091 cycles after the swap, with the res_clk phase of the swap cycle, a waiting swap goes ahead two cycles later, and a strobe that does not wait swaps two cycles after it is taken with no hit in the pipeline. The plan's table gives the waits to the cycle.
     - the chain of strobes 0 to 5 (each outcome derived from the figures and held to the table), and the first beats of results 1 to 7 against the swaps that the figures give
   * - E12
     - Integration step 1 had the host read FLAGS to learn the cause of a trip, but LATE_SWAP and OVERRUN are set whether or not a trip is enabled or the chip is armed, and a result trip sets no flag.
     - note
     - The integration notes tell a spot trip (LATE_SWAP or OVERRUN with its enable bit, on a chip that was armed) from a result trip (at least NMIN bits of RESULT_FLAGS[15:8]), and say both can hold.
     - "merged strobe, trips clear" and "merged strobe while disarmed" (flag without a trip); "spot B" (LATE_SWAP and the exceed bits of RESULT_FLAGS together)
   * - E13
     - The host was to change ILK_CFG only while no fit runs, but with back-to-back spots a fit runs about 98% of the time, and the trip bits share ILK_CFG with TOL and NMIN.
     - note
     - An ILK_CFG write that leaves TOL and NMIN as they are may come at any time; the trip bits apply from the next strobe, and the refusal follows them as they stand.
     - "ILK_CFG MERGE_TRIP in the fit of spot B" (its result follows TOL and NMIN), "ILK_CFG LATE_TRIP while the swap waits", "ARM while the swap waits, trips clear"
   * - E14
     - "33,400 cycles (291 us)": 33,400 cycles are 290.4 us, and the bound is the deadline of 33,368 cycles and the 20 cycles of the swap, 33,388 cycles (290.3 us).
     - note
     - Exact figures in the plan, the interface note and the integration notes.
     - not tested: wording; the cycle counts behind it are those of E11

Fifth review: the four-lane derivative
--------------------------------------

The review of release 1.1 (runs 013 and 015) found no sizing or sign-off fault. Its open items were the spot rate, since two lanes need about 290 us a spot where the requirements' 148 us is the four-lane figure, the size of ECO 1, and ``make signoff-1.0`` not run in full since the configuration split. The plan of release 2.0, the four-lane derivative ``pgtrv_chip_l4`` (plan, section Release 2.0: the four-lane derivative), was then given with the requirements to one reviewer who had no part in it. D1 to D6 came from that reading, before the bench and the derivative's copy were made. D7 to D15 came from a second reading of the changed specification by another reviewer, after the bench had been made lane-generic. The cases named below are those of bench run `test=spot_trips` unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Release 1.1's spot-trip run chains one 250 us spot and then 300 us spots, with its table of waits from the two-lane figures. On four lanes the clear ends about 16,727 cycles after a swap, so strobe 1 at 28,752 cycles does not wait, the run fails at once, and the cases of E1, E5, E6, E9 and E10 are never reached. The bench also took 16,727 as the last cycle of the clear after a swap that ends as res_clk rises, where the interface note gave 16,726 and the bench's own rule needs an even figure. A bench locked in that state would have left the derivative unable to pass.
     - serious
     - The four-lane busy figures are derived exactly (interface note, section Control and spot sequence; plan, section Release 2.0), the bench's figures and the note agree, and every run takes its figures and its spot chain from the lane count that ID reports. The bench is locked only after it passes at both lane counts.
     - the bench at four lanes on the derivative's copy, every run at seeds 1, 2 and 3 (``pgtrv_chip_l4`` bench check and ``make l4-bench-seeds``), and at two lanes (``pgtrv_chip_eco1`` bench check and ``make eco1-bench-seeds``), run 020; "strobe in the cycle before the swap of strobe 1" fails with the old figure of 16,727
   * - D2
     - Fixing the outline at the first placement and then requiring that one grid step less exceed 52% decides the die at the noise level. The estimates of the final four-lane cells (1.049 to 1.066 mm2) straddle the limit of the 69-step core (1.061 mm2), so 2,116.8 um could fail the final check while 2,086.56 um goes over 52% after repair, and about 1% of spare cells alone could tip it.
     - serious
     - The outline is chosen before layout from the floorplan script's prediction at 51.5%, spares left out, as for release 1.0. The final check holds utilization to at most 52% with spares counted and shows the prediction for one step less over 51.5%.
     - the floorplan script's figures at the chosen side and one step less (run 016: 50.6% at 2,116.8 um, 52.0% at 2,086.56 um); the final check on the derivative's layout and its die goal are not yet run
   * - D3
     - The plan's floorplan section named a stale figure for the locked die goal.
     - minor
     - The plan names the goals of the lock, at most 7.74e6 um2 for the two-lane chip and 8.09e6 um2 for the derivative (plan, sections Final outline and Release 2.0).
     - not tested: wording; the goals check of each level's sign-off holds the die to its figure
   * - D4
     - The plan sized the derivative from the four-lane synthesis of 50,085 cells, which predates ECO 1.
     - minor
     - The derivative's own copy is synthesized and recorded before the outline is chosen.
     - trial synthesis and placement run record (run 016: 49,988 cells, 828,069 um2, against 50,085 and 830,930 um2 before ECO 1)
   * - D5
     - Both parts report ID version 0x02, so a host that reads only the version cannot tell them apart.
     - minor
     - The host tells the parts apart by the lane byte, ID[7:0], which reads 2 on ``pgtrv_chip`` and 4 on ``pgtrv_chip_l4`` (interface note, section Register map; integration notes).
     - the ID check of every bench run, which takes the lane count from ID, and the lock's goal on the lane count that the workload run reports (four for ``pgtrv_chip_l4``); ``make l4-bench-seeds`` checks that figure at seeds 2 and 3
   * - D6
     - A production derivative carries no spare cells for a later metal-only ECO, and spares would change the outline's choice if counted in it.
     - minor
     - Spare gate groups (inverter, NAND2, NOR2, AOI22, MUX2 and a buffer, about 1% of the cells) with tied inputs are spread over the bands and channels in the layout, kept out of the outline's choice, and named in the hand-off. Spare flip-flops go in only if they sit unclocked without breaking a check.
     - not yet covered: the derivative's layout, after the bench is locked
   * - D7
     - Figures and examples true only at two lanes stood without saying so: a waiting swap's busy time of 33,090 cycles, spots of 290.3 us that can still wait, the 250 us and 300 us chain, the 250 us and 400 us example of a mixed result, and in the integration notes the decision about 285 us after the strobe and the 33,368-cycle deadline. On the derivative a 250 us spot is 28,752 cycles, beyond the four-lane clear's last cycle, so no strobe of those examples waits.
     - moderate
     - Each figure is given for both lane counts, with four-lane examples (one 110 us spot then 156 us spots; a 110 us spot then one of 200 us) in the interface note and the integration notes.
     - the four-lane chain of strobes 0 to 5 and spots A to D, whose waits and outcomes the run derives from the lane count; the wording itself is not tested
   * - D8
     - The plan said that the first beat leaves in the cycle of the result load or the next, where its own latency table and the bench's first beats (32,802 and 16,438 cycles after the swap, 32,799 + 3 and 16,435 + 3) give three or four cycles.
     - moderate
     - The first beat leaves three cycles after the load when the swap cycle ends as res_clk rises and four when it ends as it falls, and the clear's last cycle comes 291 or 292 cycles after the load (plan, section Release 2.0).
     - the first beats of results 1 to 7 against the swaps that the figures give, at both lane counts
   * - D9
     - The chain tables allowed each wait one cycle more or less, but with the phase of swap 0 against res_clk and of the strobes against clk the waits reach two more (strobe 1 at four lanes 4,077 to 4,079; strobes 2 and 4 at two lanes 2,929 to 2,931 and 108 to 110). The four-lane table's waits came from the exact times, not from the rounded cycle counts it gave.
     - moderate
     - The tables state one cycle less or up to two more, that the strobes are placed at the given times from strobe 0 at a clk period of exactly 8.695 ns, and the ranges of the closest strobes.
     - the chain of strobes 0 to 5, which derives each outcome at run time and fails a strobe taken in the clear's last cycle, where either outcome is allowed
   * - D10
     - The exact busy figures, the exact spacing of waiting swaps and the chain tables hold only with no hit in the pipeline, which no table said. With hits a swap also waits for the drain, and no rule gave that for a waiting swap.
     - moderate
     - The tables state the condition, and a waiting swap goes ahead once the pipeline has drained, as for a strobe that does not wait (interface note, section Control and spot sequence; plan). The integration notes give the longest wait from the previous swap (33,093 or 16,729 cycles) and say that only the drain adds to it.
     - "second edge in the drain of strobe C, MERGE_TRIP" (amid hits) at both lane counts; the chain runs with no hits
   * - D11
     - The plan's older latency table summed to about 32,860 cycles with 32 cycles of beats and about 30 of divisions, against the exact 32,836 to 32,838, and said that the clear ends before the earliest next swap at 33,368 cycles, where a waiting swap comes at 33,092.
     - minor
     - The older table is replaced by a short text and the exact table of section Release 2.0, and the clear is said to end two cycles before the next swap at the earliest.
     - the latency check of every run against the deadline of its lane count
   * - D12
     - The four-lane chain's cycle counts hold at 8.695 ns, not at 115 MHz exactly (8.6957 ns), where strobe 4's wait moves by 5 cycles.
     - minor
     - The plan states the period that the chain assumes, the bench's.
     - the sign-off bench's period of 8.695 ns
   * - D13
     - The bound of the short spot by the run's ring accesses (101 to 122 us) could not be rebuilt from the plan, which named a spot C that it does not define.
     - note
     - The plan gives the bound as a property of the bench's run only.
     - not tested: a property of the bench, which fails a strobe planned too early ("comes late")
   * - D14
     - The outline leaves about 42,000 um2 of predicted growth, less than one fit lane (about 50,700 um2 with its scan swap), and the next grid step gives 8.25e6 um2, over the die goal, which the plan did not say.
     - note
     - The plan states the headroom and that growth beyond it must be met within the 2,116.8 um core up to the 52% limit.
     - the floorplan check and the die goal on the derivative's final layout (run 023)
   * - D15
     - The shortest sure spots in us (147.8 and 290.3) are rounded below the cycle figures (17,004 and 33,388 cycles are 147.85 and 290.31 us).
     - note
     - The interface note and the plan say that tests use the cycle figures and the times in us are rounded.
     - not tested: wording

Sixth review: the derivative's trial placement
----------------------------------------------

The specification, bench, trial synthesis, outline and trial placement of the derivative (runs 016 to 020) were then read by a reviewer who had no part in them, before its layout. D16 to D20 came from that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D16
     - The north band was empty in both layouts (240 um of rows for ring_link's 13,000 um2, which sat in the middle band), while the south band held 444,000 um2 of synthesized cells in 302 um, about 70% of its rows, and the trial's only miss (-0.10 ns) crossed it twice through weak cells on long wires.
     - serious
     - The derivative has its own band table: the macro stack moves north, the north band keeps 122 um for the ring pads' nets and the south band takes the 117 um freed (419.6 um).
     - run 021: placed density by band (south band 41.0%, as release 1.0), the merge tree root path at placement (+0.77 ns), and the floorplan check with the derivative's band table; sign-off run 023
   * - D17
     - Both releases reach the core's reset pins through a chain of about 25 buffers that repair added behind the reset synchronizer. It meets timing, but was never planned, and its latest arrival (5.35 ns at placement) decides when the last register leaves reset.
     - serious
     - A reset tree stage after placement (flow/reset_tree.tcl) builds a tree for each synchronized reset, balanced by band with every pin at the same depth, and reports its depth and latest arrival; the tree is dont_touch and FIRM.
     - run 022: depth 1 to 5, latest arrival 1.98 ns, recovery and removal at both corners in func and shift; recovery and removal in every mode at every corner in sign-off run 023; the four-state reset simulation on the routed netlist (own check in run 023). Removal in shift is not timed, since the constraints cut hold from rst_n, which the tester holds steady while it shifts.
   * - D18
     - 66 RUDY bins over 100% at the lane boxes' edges, where the lanes' nets leave for the middle band.
     - minor
     - Judged at global routing. The lane box edges did not overflow (38 edges), but the gaps in the macro rows did (1,972 tracks on 1,218 edges), so the gaps widened from 40 and 120 um to 100 and 200 um.
     - run 021: 162 tracks on 141 edges above the adjusted capacity, none short of real tracks; the congestion map; 0 router violations (run 022)
   * - D19
     - The floorplan check read the release's band table, so it could not judge the derivative's bands.
     - minor
     - The check reads the band table of the level that it judges (the release's, and a derivative's read after it) and holds each macro row to it.
     - the floorplan check on the derivative's final layout in run 023, and ``make check-floorplan-release-table``, in which the release's table must fail it
   * - D20
     - The placement stage's own timing read 0.09 to 0.15 ns better than a fresh session on the database it wrote, so a flow repairing against it under-fixes.
     - minor
     - The cause is the stage's wire estimates, made on the global placement and not made again after repair and legalization. The stage's timing reports and figures now come from a session of their own on the written database.
     - run 021: -0.374 against -0.628 ns before, both -0.628 ns after, with byte-identical databases

Seventh review: release 2.0 and the plan for clock gating
---------------------------------------------------------

Release 2.0 (run 023, repeated from a clean checkout) and the plan for release 2.1, clock gating of the four-lane derivative, were then read by a reviewer who had no part in them. D21 to D24 came from release 2.0 and G1 to G8 from the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D21
     - The macro slack check timed the slow corner on the flow's nominal SPEF, where the sign-off's slow corner uses maximum RC. It reported +0.846 ns where the sign-off's worst functional path, u_hist_0_a's B read into b_rdata[24], read +0.826 ns.
     - minor
     - The check also times the same SPEF with resistance, coupling and ground capacitance scaled as the kit's maximum extraction rules stand to its nominal ones (1.21, 1.10, 1.15), and both must pass. The README quotes the worse figure.
     - run 026: +0.846 ns nominal and +0.819 ns scaled on release 2.0's final database, the same path in both
   * - D22
     - Release 2.0's final DEF had no recorded checksum, so a rebuild could not be shown to be the signed-off layout.
     - minor
     - derivative/release_2_0_def.sha256, ``make check-release-2.0-def``, and ``make signoff-2.0`` for release 2.0 as signed off.
     - run 026: a clean rebuild of 3dd5123 matched the checksum, and a changed copy failed it
   * - D23
     - The router's noise estimate flags 7 reset tree nets, and sign-off has no noise check.
     - minor
     - The gated part's 352 reset tree nets route under a rule of twice the layers' spacing (``reset_ndr_spacing``).
     - run 030: the estimate flags 13 nets on the final layout with the rule, 11 on a trial without it; spacing does not lower the count, and the item stays open (README); release 2.2's final layout (run 038): 15 nets
   * - D24
     - The clock tree stage still reports from its own session, as the placement stage did before D20.
     - minor
     - The gated part's tree stage writes the tree's database, repairs in a session of its own on it, and reports from a third session (``CTS_REPAIR_SESSION``).
     - run 030: the stage's session +0.230 ns, a fresh session on its database +0.214 ns
   * - G1
     - A gate whose enable is not the register's full load condition changes the function where the bench cannot see it: ring_regs' drop counters load only below 65,535 and hist_bank's totals only below their saturation value, ref_word and hist_word also step on reads, ack_data loads on every executed request, and fit_result's second word only when the divider's sum is positive. The bench has no saturation run.
     - serious
     - Each enable is release 2.0's load condition, saturation compares and auto-increments included (plan, section Release 2.1). The equivalence run of the gated copy against release 2.0's copy, with the gates taken as enables, proves that every register takes release 2.0's next value.
     - run 027: the proof passes on the gated copy and fails on a copy whose drop counter gate lacks its saturation term, at that word alone; the bench at three seeds
   * - G2
     - sg13g2_slgcp_1 reaches 150 ps at 34.6 fF at the typical corner, so eight clock pins and a 100 um cluster's wire take it to 162 to 177 ps, and the ECO stage's clock slew repair lists only nets driven by tree buffers.
     - serious
     - Each gate drives tree buffers, or at most 4 flip-flops within about 10 fF of wire, and is placed at the centre of its bank. The ECO's slew repair is to cover nets that a gate drives.
     - run 028: gates at the centre of their banks (median farthest sink 189 um); run 030: every gate drives tree buffers alone, at most 8.1 fF of wire, the tree stage stops on a gate that drives more, and the ECO buffers gate outputs and gate clock pins over its aim; run 032: the clock pin slew at the typical corner, 118.6 ps against 150 ps; run 038 (release 2.2): 119.7 ps
   * - G3
     - Without the reset term, a gated register whose clear is already asserted at a random start gets no clock edge, so a simulation from a random start keeps random totals and result words.
     - serious
     - Every gate of a bank with an asynchronous reset opens while that reset is asserted. Banks with no reset have no reset term (plan, section Release 2.1).
     - run 027: gate-level simulation from three random starts and all ones on the synthesized and placed netlists; run 031: the proof with rst_n free, free registers and clears at the clock edge is EQUIVALENT, and a copy whose clear count gate lacks its reset term fails it; run 032: gate-level simulation on the routed netlist, 22 of 22 from three random starts and all ones; run 035: the proof with the reset terms and its bad case again on the repaired copies
   * - G4
     - The derivative's bands and macro rows add up to 2,112.2 um, more than a 69-step core, so the floorplan script keeps 70 steps whatever the gates save.
     - serious
     - The band table is derived again from the gated trial placement, and the prediction counts the gates and the cells that layout adds for them. The outline is the larger of the area's side and the stack's.
     - run 028: the south band from 419.5 to 330 um, the stack 2,022.7 um, the area's side 2,051.0 um; a 68-step core at 51.2% predicted, 52.8% one step less
   * - G5
     - The locked limits hold no power goal, so the gated part could sign off at release 2.0's 69.9 mW.
     - serious
     - The level's own configuration carries a goal on power_mw of at most 55.
     - signoff/pgtrv_chip_l4_lp.toml; run 032: the goals check passed at 44.94 mW against release 2.0's 69.87 mW; run 038 (release 2.2): 44.50 mW
   * - G6
     - Placement times ideal clocks, but after the tree a gate's clock pin leads its flip-flops by about 0.5 ns at the slow corner, so gated enables judged at placement look 0.5 ns better than they are.
     - minor
     - At placement the lead is set as a latency of -0.5 ns on every gate's clock pin, and 0 on its output. The merge node registers are gated because their enables keep margin with it.
     - run 028: worst enable with the lead, per gate; run 030: measured leads 0.35 to 1.34 ns (median 0.59 ns), worst enable +0.616 ns after the tree and +0.731 ns after routing; run 032: the worst gate enable +0.727 ns at the slow corner, hold +0.412 ns at the fast corner, by the sign-off; release 2.2's final layout (run 038): leads 0.36 to 1.25 ns (median 0.56 ns), worst enable +0.679 ns by the flow's extraction
   * - G7
     - Without the hold path, each frame word's D pin hangs straight on a shift register output, and hold repair will add buffers on those 544 paths.
     - minor
     - A hold cell on each path and a tree buffer below each gate are counted in the floorplan's prediction.
     - run 028: 12,331 um2 added to the prediction; run 030: 147 of the 544 frame word paths took hold cells, 187 in all, and hold repair by unit; utilization 51.7% with spares counted; release 2.2 (run 038): 112 paths, 118 cells, utilization 51.5%
   * - G8
     - The plan said that the frame words load while the frame toggle is quiet, where link_rx loads them on the same lnk_clk edge that flips the toggle.
     - minor
     - Fixed in the plan. clk reads them after the synchronized toggle while they are held for the next frame.
     - run 032: the crossings check of the gated part's sign-off, 15 of 15

Eighth review: the gated part's trial placement
-----------------------------------------------

The gated part's proof, bench, trial synthesis and trial placement (runs 027 to 029) were then read again before its layout. D25 and D26 came from that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D25
     - The placer drew leaf queues 4 to 7, about 1,400 flip-flops, north of the middle band, about 1,500 um from the link capture that writes them. Each write then drives a bus of that length to every slot of the queue, for wire power and hold cells on a part whose aim is power.
     - minor
     - Measure each queue's write-bus length and switching power on the routed layout, and make one change with a stated cause only if they are material.
     - run 030: queues 4 to 7 carry 324,000 of the 484,000 um of bus wire and 0.66 of the 1.10 mW; moving them would save about 0.3 mW, under 1%, and needs a band change that the frozen outline does not allow, so no change was made; release 2.2's final layout (run 038): queues 0, 1, 4 and 5 carry 311,700 of 474,600 um and 0.68 of 1.12 mW
   * - D26
     - The placement stage's own session read +0.986 ns where a fresh session on its written database read +0.330 ns, so its setup repair acted on a view 0.66 ns too good and stopped early; the same may hold at the tree and route stages.
     - serious
     - Compare the two sessions' worst paths cell by cell and remove the cause, so that the stages' repairs act on the figures that sign-off sees.
     - run 030: the stage's session kept wire values chosen on the global placement (same cells, places and layer values, lower wire capacitance on 24,283 nets); the repair now runs in a session of its own on the legalized database, and the stage and a fresh session agree within 0.015 ns at placement and 0.016 ns at the tree
