Run 031: the gate proof with the reset terms
============================================

The gate proof of run 027 compares the gated copy with release 2.0's copy register by register with rst_n held at 1, so it leaves the reset terms of the gates (``|| !rst_n``) to gate-level simulation from random starts (review finding G3). This run covers them: ``make l4-lp-proof-reset THREADS=4`` (tools/gate_proof.mk) runs the same synthesis of both copies and the same proof of each netlist against its own RTL, and then a job with rst_n free, the registers free and compared from the first frame (mode strict), each flip-flop's clear and preset acting at the clock edge as a synchronous reset, the gates taken as enables, scan_en held at 0 and test_mode at 1, and a budget of 1,800 s. The checker admits clears at the edge only with free registers, so this job does not pair registers one to one as run 027's does; the two runs together cover the gates with and without reset.

It ran once on the frozen RTL (the gates patch as of b157ae1), from the working tree that became commit 2c9f0d3, on a machine that was also running an eight-thread layout trial. The job took 402 s of its 1,800.

::

  golden_rtl: equivalent
  candidate_rtl: equivalent
  Verdict: EQUIVALENT (exit 0): ... mode strict, with registers free (not paired one to one),
    assuming inputs held at constants: scan_en=0, test_mode=1; control_rule: off ...;
    clears: at_edge ...; clock_gates: as_enables ...
  gates: equivalent

``make l4-lp-proof-reset-bad`` (commit 786cf96) runs it on a copy whose clear count gate in hist_bank lacks its reset term (derivative/cases/drop_reset_term.patch). With free registers the checker names a difference where it shows outside the registers, and it did so at the address pin of a histogram macro that the clear count drives during a clear:

::

  Verdict: NOT-EQUIVALENT (exit 1)
  differing points: 1
  bad case: not equivalent at u_core/u_hist_0_a/u_mem.A_ADDR[7]

The bad case's first version expected the clear count's own bits, as run 027's register-by-register case does, and failed on this answer; it now expects the histogram macros' address pins alone.

What it claims and what it leaves
---------------------------------

- Every gated register of the gated copy takes release 2.0's values from the first cycle with rst_n free, so the reset terms open the gates in reset where release 2.0 loads, and a bank with no reset term holds where release 2.0 holds.
- Clears are modelled at the clock edge. An asynchronous clear between edges, glitches on clocks and resets (control_rule off) and the scan path (scan_en held at 0) are not covered by it; gate-level simulation from random starts and the scan shift simulation cover the last two in part.
- It is not in CI (about 7 minutes at four threads under load, against CI's 20).
