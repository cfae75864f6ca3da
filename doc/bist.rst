pgtrv memory BIST
=================

One BIST controller tests all eight SRAM macros in parallel through their BIST ports, with March C-. It is started and read over the register ring, so a tester or the host needs nothing but the ring.

Algorithm
---------

March C- has six elements and ten operations per address:

==========  =========  ====================================
Element     Order      Operations
==========  =========  ====================================
M0          up         write 0
M1          up         read 0, write 1
M2          up         read 1, write 0
M3          down       read 0, write 1
M4          down       read 1, write 0
M5          down       read 0
==========  =========  ====================================

A write puts the same value into every bit of the word, and a read compares every bit. The four single-port reference macros run it once. The four two-port histogram macros run it on port A and then on port B, so both ports' decoders, drivers and sense paths are tested. All eight macros run in parallel on one address sequence, so a run takes 2 x 10 x 512 = 10,240 cycles plus the compare pipeline, 10,242 cycles in all.

The comparison reads the read registers at the macro pins, never the raw macro outputs, so the test also covers the path that the functional reads use. A macro fails when any bit of any read differs; the first failing address and port are kept. The last element leaves every word at zero.

Protocol over the ring
----------------------

1. The host clears CTRL.DP_EN and waits until no swap, fit, result or clear is pending or running (STATUS bits 0 to 5 low).
2. It writes BIST_CTRL with the key 0x5AC3 in bits [31:16] and bit 0 set. The start is refused (op 3) while the datapath is enabled, busy or in reset, or while BIST already runs.
3. While BIST runs, the chip refuses datapath enables and every memory window access, ignores spot, holds res_frame low and asserts interlock. The start also clears REF_VALID and disarms the chip.
4. The host polls BIST_RESULT until bit 8 (done) is set, then reads bits [7:0] (one fail bit per macro, in the order u_hist_0_a, u_hist_0_b, u_hist_1_a, u_hist_1_b, u_ref_0 to u_ref_3), BIST_FAIL[m] for the first failing address and port of a failed macro, and BIST_CYCLES.
5. After BIST the references are zero and marked invalid, and both histogram buffers and the active buffer's spot totals are empty, so the next spot holds only the hits that come after BIST. The host loads the references, sets REF_VALID and arms the chip again.

The register fields are in the interface note, section Register map.

Cycle count
-----------

The testbench's BIST run measures 14,166 core cycles from the first bit of the start frame to the end of the response that reads done (release sign-offs, runs 011 and 013), against the 25,000 allowed. Of these, 10,242 are the test itself; the rest is the ring: a frame takes 55 ring cycles (about 630 core cycles) per hop.

The bench's planted-fault case (a stuck write-data bit in the reference wrapper, applied as a fault patch by the sign-off command) makes the BIST run report the four reference macros as failing, so the bench fails on it as it should.
