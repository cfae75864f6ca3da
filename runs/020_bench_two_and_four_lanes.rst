Run 020: the bench at two and four lanes, coverage and mutants of the derivative
================================================================================

Commit 304a888, cloned afresh, whose bench is that of commit af7593b: ``make eco1-src l4-src``, then ``signoff run signoff/pgtrv_chip_eco1.toml -j 4 --only lock,design,bench`` and ``signoff run signoff/pgtrv_chip_l4.toml -j 6 --only lock,design,bench,coverage,mutants``, each with its own output folder. The seeds 2 and 3 of both copies ran in CI from another clean clone of the same commit (``make eco1-bench-seeds l4-bench-seeds``; CI passed, 12 steps of 12, in 913 s).

Release 1.1's spot-trip run was written for two lanes: its chain (one 250 us spot, then 300 us spots) and its table of waits came from the two-lane busy figures, so on the derivative no strobe of it waited and the run failed before it reached the cases of review findings E1, E5, E6, E9 and E10 (finding D1). Its four-lane figure for the clear's last cycle after a swap that ends as res_clk rises was 16,727, where the interface note gave 16,726. The RTL settles it: the result word is loaded 65,536 / L + 10 L + 11 cycles after the swap, and the 16 beats and the clear end 291 cycles after that, 16,726 cycles with four lanes, and the bench's own rule needs an even figure there. A scratch run with 16,727 failed 18 checks, since the strobe planned for the cycle before the swap of strobe 1 fell in the swap cycle itself and set LATE_SWAP instead of OVERRUN. The run with 16,726 measured the waiting swaps 16,728 cycles apart at the pins, as the figures give.

The bench now takes its figures and its chain from the lane count in ID: 33,090 cycles, 250 us and 300 us at two lanes, and 16,726 cycles, 110 us and 156 us at four (plan, section Release 2.0). At two lanes the spot_trips, interlock and workload logs of seed 1 are the same as those of the release 1.1 bench. Two checks were added for survivors of a review draw at mutant seed 2: INIT_DROP_CNT over eight more datapath resets never falls and passes 15 (mutant 94), and in test mode res_clk first rises on the third clk edge after rst_n rises (mutant 15).

.. code-block:: text

   pgtrv_chip_eco1 (two lanes)
   PASS  bench        16 of 16 items passed, 39 s
   figures: bench_fit_lanes=2 bench_result_cycles=32842 bench_bist_cycles=14166

   pgtrv_chip_l4 (four lanes)
   PASS  bench        16 of 16 items passed, 43 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 574 s
   figures: bench_fit_lanes=4 bench_result_cycles=16482 bench_bist_cycles=14166

   ci step eco1-bench-seeds: passed in 89 s
   ci step l4-bench-seeds: passed in 110 s

============================  ==================  ==================
Figure                        Two lanes           Four lanes
============================  ==================  ==================
runs passed, seeds 1 to 3     33 of 33            33 of 33
result's last beat            32,842 cycles       16,482 cycles
                              (limit 33,368)      (limit 16,984)
BIST                          14,166 cycles       14,166 cycles
bench runs, together          35 s                30 s
coverage, lines               99.6%               99.6% (993 of 997)
coverage, branches            99.2%               99.4% (469 of 472)
mutants, all                  28 of 30            28 of 30, 2 proved
                                                  equivalent
mutants, control              18 of 20            18 of 20, 1 proved
                                                  equivalent
============================  ==================  ==================

A further run of the derivative with its goals (``--only lock,design,bench,goals``, in the working tree at commit 92284ee) passed four of its five goals: the lane count of 4, the BIST cycles, and the deadline slack of 502 cycles (65,536 / 4 + 600 - 16,482). The fifth, die_area_um2, has no figure before the layout, so that run ended FAIL on it:

.. code-block:: text

   ERROR goals        4 of 5 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; ...
   figures: bench_fit_lanes=4 bench_result_cycles=16482 bench_bist_cycles=14166 result_deadline_slack_cycles=502

The bench times are the simulator's own figures of these runs; the four-lane runs took 41 to 45 s together in earlier runs on a loaded machine. What coverage misses at four lanes is the recording of a BIST failure in mbist, which needs a failing macro.

The two-lane figures of coverage and mutants come from ``signoff run signoff/pgtrv_chip_eco1.toml -j 8 --only lock,design,bench,coverage,mutants`` on a clean clone of commit 599fe3c, whose bench is the same (mutants 447 s). The derivative's draw leaves four survivors, the same four as the two-lane draw. None can be caught at the pins by a bench that may not reach into the design:

- 1 (port A of a histogram macro repeating port B's BIST operations) and 96 (one bit of a recorded BIST fail address) act only on a failing macro;
- 27 (the histogram read acknowledge held high) changes ack_ok only before the acknowledge, and the ring side reads it only after the toggles match;
- 107 (the RF tracker's divider, accept held low in the remainder update) adds one quotient step only when an accepted crossing meets a running division, and the 24 steps that follow flush it.

The review draw at mutant seed 2 went from 28 of 30 and 19 of 20 to 29 of 30 and 20 of 20 with the two new checks. Its survivor, mutant 8 (an address bit of the BIST compare pipeline), also acts only on a failing macro.

Not run here: gate-level simulation and the layout checks of either copy (the derivative has no layout yet). The planned strobes of spot_trips have 5 to 13 us of slack against the ring accesses around them at four lanes; a change of those accesses would make the run fail with "comes late", not pass.
