Run 027: the clock-gated copy, its bench and its proof against release 2.0
==========================================================================

derivative/l4_lp_gates.patch adds 204 clock gates through the clock_gate wrapper to release 2.0's copy, on 5,716 flip-flops, and make applies it under build/l4_lp/src (``make l4-lp-src``). Each gated register is written from its new-value logic on every edge of its gated clock, and its hold path has gone. The enables and their reset terms are listed in the plan (section Release 2.1). The runs below are on the code of commit b157ae1.

Bench
-----

The locked bench passes on the gated copy unchanged. ``signoff run signoff/pgtrv_chip_l4_lp.toml --only design,bench``: design 14 of 14, bench 16 of 16 items, with fit_lanes 4, the result 16,482 cycles after the spot edge (limit 16,984) and BIST in 14,166 cycles, as on release 2.0. ``make l4-lp-bench-seeds`` runs every run again at seeds 2 and 3: all 22 runs passed, with every workload run reporting four fit lanes (222 s). The bench's 11 runs take 114 s in all on the gated copy against 44 s on release 2.0, because the simulator evaluates every gate's latch on each clock edge.

Proof against release 2.0
-------------------------

``make l4-lp-proof`` synthesizes release 2.0's copy and the gated copy alike for the proof, with every register kept under its source name, proves each netlist equal to its own RTL, and then compares the two netlists register by register with the gates taken as enables, scan_en at 0, test_mode at 1 and rst_n at 1:

::

  golden_rtl: equivalent
  candidate_rtl: equivalent
  Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at
  constants: scan_en=0, test_mode=1, rst_n=1; control_rule: off ...; clock_gates: as_enables ...
  gates: equivalent

It takes 63 s at four threads. ``make l4-lp-proof-bad`` runs it on a copy whose gate of drop counter word 3 lacks its saturation term (derivative/cases/drop_gate_unsaturated.patch) and passes only if the proof ends not equivalent at that word alone (66 s):

::

  gates: not equivalent
  bad case: not equivalent at 16 bits of u_core/u_ring_regs/drop_count word 3

Two forms of the job were tried first and dropped:

- With rst_n free, registers paired, the run was not equivalent at 64 points of ref_word and offset. Their gates open while the clear is asserted, as review finding G3 asks, and the checker compares a register's data input also while its clear holds it, where the gated register's data is its new value and release 2.0's is its held one. Holding test_mode at 1 makes every reset follow rst_n through its bypass, so rst_n at 1 keeps every clear released and the data inputs are compared where they matter. The enables are the same logic in both modes, and the clocks come from clk through their test muxes. The reset terms are then covered by the gate-level simulation from random starts, not by the proof.
- With registers free, clears acting at the clock's edge and race hold, the proof passed once in 68 s, but the same job ran out of its 300 s budget twice when the machine was loaded, so it could not serve in CI.

Slots as a packed array
-----------------------

Sign-off's mutant check first failed on the gated copy: 25 of 30 caught, where 26 are needed. Its prover could not read the design, since it left each leaf queue's slot array, an unpacked array written on twelve gated clocks, as an unmapped memory (``write clock 1 is incompatible with other clocks``), so no survivor could be tried for equivalence. Release 2.0's two survivors that its prover had shown equivalent (a redundant enable in phase_stage, a term of result_tx's beat logic that reset makes constant) then counted against the bar. The slots are now a packed array, which the prover reads as flip-flops. Declared [DEPTH-1:0], the proof was not equivalent at the RF queue's read pointer and count and at the merge words behind it, also with an unpacked copy for the reads. Declared [0:DEPTH-1], in the order of release 2.0's unpacked array, the proof passes. Why only the six-slot RF queue differed was not traced.

Coverage and mutants
--------------------

``signoff run signoff/pgtrv_chip_l4_lp.toml --only design,bench,coverage,mutants``:

========================  ===============================  =========
Figure                    Measured                         Bar
========================  ===============================  =========
lines                     99.611% (1,024 of 1,028)         90%
branches                  99.345% (455 of 458)             90%
mutants, all              28 of 30 caught, 93.3%, 3 more   85%
                          proved equivalent
mutants, control          18 of 20 caught, 90%             70%
========================  ===============================  =========

The lines and branches left are the recording of a BIST failure in mbist, which needs a failing macro. The four survivors are the four of release 2.0 (run 020), with other numbers: 0 (port A repeating port B's BIST operations) and 96 (one bit of a recorded BIST fail address) act only on a failing macro; 23 (a histogram read acknowledge held high) changes nothing at the pins, since the ring side reads the status after the acknowledge; 105 (the RF tracker's divider, accept held low in the remainder update) adds a quotient step that the following steps flush. None lies in the logic that the gates added. Of the three proved equivalent, 9 and 16 are release 2.0's two (a redundant enable in phase_stage, a term of result_tx's beat logic that reset makes constant), and 8 holds the enable of a merge node's second entry open when the entry is popped, which loads a word that is never read. The gate proof against release 2.0 refuses that mutation, since it compares the register itself. With the slots as an unpacked array the same check had caught 25 of 30 and proved none equivalent.

Gate-level simulation
---------------------

``signoff run signoff/pgtrv_chip_l4_lp.toml --only gatesim`` with the placed DEF given as the final layout (``-D flow=`` a folder that holds a copy of it) runs every bench run on the synthesized netlist and on the netlist that it writes from the placed DEF, from seeds 1, 2 and 3 and from all ones. On the final copy all 44 runs pass on both netlists: ``PASS gatesim 22 of 22 items passed, 3829 s`` at four threads. The first gated copy (188 gates, slots as an unpacked array, before the merge gates) had passed the same way in 31 min at eight threads. The placed netlist has no clock tree, hold cells or spares, so the check must run again on the routed netlist.

Not run here: the four-state reset simulation and gate-level simulation on a routed netlist, which need the layout.
