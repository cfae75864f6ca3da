pgtrv protocol models
=====================

The merger ordering rules and the histogram read-modify-write pipeline are checked by two Murphi models in model/, at the smallest size at which their requests collide. ``make -C model`` translates each one with Rumur (Debian package rumur), compiles the checker with ``-O2 -mcx16`` and runs it on four threads under a five-minute limit. The run fails on any assertion, on a reached state with no successor, on a case listed under "reached cases" that is never reached, and on the time limit. Logs and checkers go to build/model.

Both models are exhaustive within their sizes. Every assertion is checked in every reachable state, and the covers show that the corner cases behind each check are reached.

Merger model
------------

model/merge.m holds detectors 0 and 1 feeding one merge node, and that node feeding the final node together with RF. This is the smallest tree with both kinds of node, a pair of detectors that can tie and a detector-RF tie. One model step is one frame, and inside it the checker runs the tree cycle by cycle.

Sizes are scaled so that the ratios of the chip hold.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Quantity
     - Model
     - Chip
   * - timestamp tick
     - 160 ns
     - 15.625 ps
   * - frame
     - 2 ticks
     - 320 ns
   * - in-step window
     - 4 ticks
     - 640 ns (two frames)
   * - timestamp modulus
     - 64 ticks
     - 2^22 counts
   * - core cycles per frame
     - 11 (5 words)
     - 36.8 (17 words), both about 0.45 words per cycle
   * - leaf queue depth
     - 12 per detector, 6 for RF
     - the same, since words per frame are kept

Each frame delivers two words per enabled detector and one RF word, all in one cycle. The RF word of each frame carries the frame's own time, so all times are kept relative to the latest RF word: at each frame every stored time moves back two ticks modulo 64. The nodes only see differences modulo 64, so this loses nothing, and the queues always hold times on both sides of the wrap.

A detector's two words lie in a two-tick slot, lane 1 at the slot start or one tick later. The slot starts anywhere from 800 ns behind to 800 ns ahead of RF and may drift by one tick per frame, so a channel can walk into and out of the window in both directions. Offsets of 800 ns stand for anything further out. Link markers are treated as hits, which makes the order check stricter. The queued marker that replaces a frame whose two words were both dropped is called a filler below.

The model checks that:

- hits, link markers and RF words leave in non-decreasing (time, channel) order;
- no leaf queue overflows and no node buffer is overrun, for any skew;
- every queued word is accounted for, so no word is lost or duplicated in the tree;
- at least one word leaves in every frame, and no word trails the latest RF word by more than 1.92 us (12 ticks).

The lagging-channel case of review finding S2, with detector 0 aligned with RF and detector 1 a window behind, is one of the covers. It is reached with four or more of detector 0's words waiting, and it passes every check above, so no healthy word is dropped.

The model leaves out the other six detectors and the two upper tree levels, RF jitter within a frame, slot jumps larger than a tick per frame inside the window, changes of CHAN_EN while running, the toggle crossing from the link clock, and the drop counters and flags. A disabled RF channel is not modelled, since CHAN_EN has no bit for it.

Histogram model
---------------

model/hist.m follows one read-modify-write pipeline and one macro per buffer, cycle by cycle. A hit read in cycle t samples port A at the end of t, the pin register takes the data at the end of t+1, the incremented word is formed in t+2, and port B writes it in t+3. Every stage register, the three writes in flight, both buffers and the spot control are in the state.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Model
   * - words per buffer
     - 2 (word 0 takes hits of both halves, word 1 of det[0] only)
   * - count
     - 0 to 2, saturating at 2
   * - fit
     - reads each word of the frozen buffer once on port A, after three idle cycles that follow the swap
   * - clears
     - both ports, one word each per cycle, so one cycle per clear
   * - inputs per cycle
     - a hit to one of three word halves or none, with or without a strobe and a HOLD change, or else a datapath reset

A read and a write of one word on one edge return X for the whole word. A count formed from X fails the model. A reset sets both buffers to X, because they hold stale or random counts, and the fitted buffer becomes X after its last fit read, because its counts are of no further use until it is cleared. A ghost count per spot and buffer is kept beside the memory.

The model checks that:

- no X ever reaches a count;
- every fit read returns exactly the number of hits taken into that word during the spot, saturated;
- the buffer made active by a swap is all zero, so no swap takes a buffer that is held, being cleared or stale;
- no macro port has two users in one cycle;
- the frozen buffer progresses towards clean in every cycle unless it is held, so a waiting swap always goes ahead once HOLD is released.

The model leaves out the second pipeline and the second macro of each buffer, the spot totals, ring reads of the frozen buffer, BIST, the drop counters and flags, the fit's repeated reads of every word, and the length of the resets. It also lets hits run right up to the swap with writes still in flight, which is stricter than the chip, whose swap waits until the pipeline is empty.

Decisions
---------

We had to settle these points to write the models. The specification should carry each one.

- A node input is disabled when every channel below it is disabled. For the final node this is the OR of the detector enables. Without it the final node waits for a subtree that never delivers.
- Fillers are not in order. A filler can be older than words queued before it in its own channel and can leave up to 1.92 us behind the latest RF word, against 960 ns for a hit. Markers are discarded after the merger, and 1.92 us is far from half the wrap, so nothing downstream depends on this.
- The forwarding compare takes the buffer as part of the address. Writes in flight finish to the buffer they were read from.
- The fit reads no count of the frozen buffer before the last write to it has landed. If t is the last cycle whose hit goes to the old buffer, its write is on port B in t+3 and the first fit read must come in t+4 or later. A swap that waits for an empty pipeline, as in the chip, meets this without a delay.
- HOLD is looked at when the fit and its result end. A held buffer is cleared only after HOLD is released, and a waiting swap takes it only when that clear is over. HOLD set later holds the next fitted buffer and does not stop a swap.
- A strobe during rst_n, a datapath reset or the clear after either is ignored, and a link reset does not block it. A datapath reset keeps HOLD, since HOLD is a register.

Findings
--------

Each counterexample below was found by a run with the rejected rule, and the rule in the last column removes it. Cycle numbers are core cycles, and frame times are against the RF word of the same frame.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Rule tried
     - Counterexample
     - Failing check
     - Rule adopted
   * - the final node waits on the detector node whenever RF is enabled
     - Detectors 0 and 1 disabled, RF enabled. In frame 1 the RF word waits for the detector node, nothing leaves, and the RF queue overflows at frame 7.
     - no word left in a frame
     - node input disabled when all channels below it are
   * - detector queue of 11 words (or the earlier 8)
     - Detector 0 sends both words at -640 ns and detector 1 both at +640 ns, every frame. Detector 1's words wait until detector 0's pass them, and a tie goes to detector 0, so they wait five frames. When frame 6 arrives detector 1 needs 12 entries, and an 11-word queue drops its twelfth word (an 8-word queue its ninth, at frame 5).
     - leaf FIFO overflow
     - 12 words, which is exactly the need
   * - RF queue of 3 words
     - Both detectors send both words at -640 ns. RF loses every tie, so each RF word waits for the detector words of three frames later, and at frame 4 the queue needs 4 entries.
     - leaf FIFO overflow
     - 4 words are enough, so the 6 of the plan leave 2 spare
   * - compare only with the previous hit, or with the two previous ones
     - Det 1 hits word w in cycle 1 and det 0 hits w in cycle 4. The second read meets the first write on one edge, gets X, and nothing is forwarded from three hits back.
     - undefined read data reaches a count
     - compare with all three writes in flight (R1)
   * - forward only the half being incremented
     - Det 1 hits word w in cycle 1 and det 0 hits w in cycle 2. The second increment takes det 0's half from the forward and det 1's half from the macro, which has not seen the first write, so det 1's count is lost. At a spacing of three the other half is X.
     - fit reads a count that is not the spot's
     - forward the whole word (R1)
   * - compare the word address without the buffer
     - Hit to word w in cycle t, the last one before the swap. A hit of the new spot to w in t+1, t+2 or t+3 takes the old spot's word from the write in flight, so the new spot's count of w starts from the old count.
     - fit reads a count that is not the spot's
     - buffer is part of the compare
   * - the fit reads the frozen buffer from the cycle after the swap
     - Hit to word 0 in cycle t, swap at the end of t. A fit read of word 0 in t+1 or t+2 returns the count without that hit, in t+3 it returns X.
     - fit reads a count that is not the spot's
     - first fit read in t+4 or later
   * - a held buffer is not cleared, and the swap waits only while HOLD is set
     - HOLD set before the fit ends and released after it, with a strobe pending. The buffer is never cleared, and the swap makes it active with the old spot's counts.
     - newly active buffer is not clear; frozen buffer makes no progress
     - HOLD release starts the clear, and the swap waits for its end
   * - no clear after a reset
     - A strobe right after a reset swaps in a buffer that was never cleared.
     - newly active buffer is not clear
     - clear both buffers after every reset (R2)

The plan derives the detector depth of 12 (review finding S3) as two words of the current frame, eight of skew and two of margin. The model shows that the last two are not margin. When the early channel has the higher number it also loses the ties, and the new frame's two words arrive before any old word can leave. The RF depth of 6 has the margin instead.

Two runs set the model sizes. A 32-tick modulus cannot order a filler 12 ticks behind RF against a word 4 ticks ahead, since they are half the modulus apart, so the merger model uses 64. The merger model also passes with 6 core cycles per frame, 1.8 times the chip's word rate.

Last run
--------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Model
     - States
     - Rules fired
     - Time (4 threads)
     - Result
   * - merge.m
     - 52,154
     - 1,427,530
     - 21 s
     - no error
   * - hist.m
     - 647,218
     - 11,002,706
     - 17 s
     - no error
