Run 035: the repair's bench checks and the gate proofs
======================================================

Two faults in the RTL of releases 1.0 to 2.1. hist_bank cleared each detector's spot total only at a swap or at rst_n, while BIST zeroes both buffers, so the first spot after BIST carried the totals of the hits that BIST had erased. result_tx cleared its beat registers with the datapath reset, so a SOFT_RESET on the clk edge where res_clk falls dropped res_frame and res_d 8.695 ns after res_clk rose, inside the receiver's setup window; no constraint timed that path, since the result port's output delay times paths launched by the beat clock. repair/rtl.patch clears the total while BIST runs and gives the beat registers the chip reset alone, and derivative/l4_lp_gates.patch takes the same term into the total's gate enable.

repair/bench.patch adds the checks (the first spot after BIST in the bist run; a datapath reset on each clk edge of a result frame in the interlock run, with cut_result's expectations at the next beat edge; a pin monitor in every run). The bench was built with the sign-off bench's options on six RTL copies and every run was made at seed 1, with the bist and interlock runs also at traffic seeds 2 and 3 (commit 554e41d, the copies as make builds them at b321ca7):

=====================  =====================  =====================  =====================
Copy                   bist                   interlock              other nine runs
=====================  =====================  =====================  =====================
two lanes, unrepaired  FAIL, 9 checks         FAIL, 146 checks       pass
two lanes, repaired    pass                   pass                   pass
four lanes,            FAIL, 9 checks         FAIL, 146 checks       pass
unrepaired
four lanes, repaired   pass                   pass                   pass
gated, unrepaired      FAIL, 9 checks         FAIL, 146 checks       pass
gated, repaired        pass                   pass                   pass
=====================  =====================  =====================  =====================

The unrepaired two-lane copy, first lines of each run::

  CHECK FAILED ... bist: first spot after BIST: SPOT_TOTAL[0] reads 126, the frozen histogram of detector 0 holds 31 counts
  CHECK FAILED ... bist: first spot after BIST: SPOT_TOTAL[1] reads 110, the frozen histogram of detector 1 holds 23 counts
  CHECK FAILED ... bist: first spot after BIST: result 0a fe 06 0a 01 04 15 14 , expected 0a ec f4 08 00 08 08 07
  CHECK FAILED t=2954186490 interlock: res_frame 0 res_d 0 changed at 2954186480, 8696 after res_clk rose
  CHECK FAILED ... interlock: result cut by a datapath reset in its first beat: res_frame high from 2954177784
    to 2954186480, expected from 2954177784 to 2954195176

The bench with the ECO 1 patch alone passes the unrepaired two-lane copy's bist and interlock runs, and fails the repaired two-lane and four-lane copies in its interlock run (7 checks), since its cut_result expected the frame to end on the edge where the reset acts. That expectation is the fault, and the bench patch moves it to the next beat edge; no other check changed.

The sweep adds 30 results to the interlock run, which takes 8 to 11 s at two lanes and 6 to 9 s at four, against 4 and 2 s before. Its results all read 0x80 in every byte, since the hits between cuts leave every detector under MIN_COUNT, so its nibble check catches a slip of one beat but not of two; the three cuts that were already in the run carry other words.

``signoff run signoff/pgtrv_chip.toml --only lock,design,bench`` on the two-lane copy: lock 3 of 3, design 14 of 14, bench 16 of 16 in 35 s.

Gate proofs on the repaired copies (four threads):

::

  make l4-lp-proof             gates: equivalent (register by register, gates as enables)
  make l4-lp-proof-bad         bad case: not equivalent at 16 bits of u_core/u_ring_regs/drop_count word 3
  make l4-lp-proof-reset       Verdict: EQUIVALENT (mode strict, registers free, clears at the edge)
  make l4-lp-proof-reset-bad   bad case: not equivalent at u_core/u_hist_0_a/u_mem.A_ADDR[7]

The reset-term proof took about a minute here, against 402 s in run 031 on a loaded machine.
