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
     - two-lane synthesis run record; bench at two lanes in sign-off, workload run at four lanes in CI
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
     - the deadline checks of every bench run at two lanes; `make bench-four-lanes`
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
     - `make bench-four-lanes` in CI
