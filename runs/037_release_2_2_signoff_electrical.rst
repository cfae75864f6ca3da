Run 037: first sign-off of release 2.2, failed on one macro input's slew
========================================================================

Commit e8e5a70, ``make signoff-2.2 THREADS=8`` from a fresh clone with an empty build folder: the gated copy with the repair, synthesis, layout to the filled and sealed GDS, the final DEF against its recorded checksum (matched), then ``signoff run signoff/pgtrv_chip_l4_lp.toml -j 8 --record`` (5,278 s). Every check passed but one:

::

   FAIL  electrical   25 of 28 items passed, 224 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core/u_hist_0_a/u_mem/B_DIN[28] 0.7206 ns (at most 0.5952)
        fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_core/u_hist_0_a/u_mem/B_DIN[28] 0.7206 ns (at most 0.5952)
        fail slew/bist/slow_1p08V_125C: 1 pins over; worst u_core/u_hist_0_a/u_mem/B_DIN[28] 0.7206 ns (at most 0.5952)
   SIGNOFF FAIL pgtrv_chip_l4_lp (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, record
   signoff step signoff-run: FAILED in 5278 s

Its own steps were stopped during the first of them, since run 038 had started on the repaired layout; the working build's own checks had passed on the same DEF.

Cause. The pin's net is driven by hold16671, a sg13g2_buf_1 that the second ECO round's hold repair (8_1_eco) placed at (1231.2, 1587.6), 230 um from the pin on the macro's edge, with about 450 um of wire. That round's item list before its edits held only a clock leaf's slew; its check after the edits listed the pin (``limit u_core/u_hist_0_a/u_mem/B_DIN[28]``), but the stage does not edit again. The first round had buffered u_hist_1_a's B_DIN[1] for the same reason, so the level's setting that buffers a macro input at its pin was already on.

Fix. A third round of the same ECO stage (8_2_eco, derivative/l4_lp.mk) on the second's database: its item list before held that pin alone, it put a buffer at the pin, and its list after is empty. By the flow: setup +0.679 ns (func, slow) and +1.818 ns (shift), hold +0.080 ns (shift, fast), utilization 51.5%, 8 listed pad pins over their Liberty limits as before. The final DEF changed (sha256 1b54f56b...), and derivative/release_2_2_def.sha256 records it (commit a05c093). Run 038 signs off that layout.

Figures of this run, for the record (the layout that run 038 judges differs by the ECO round's cells alone): setup +0.544 ns (func and bist) and +1.611 ns (shift) at the slow corner, hold +0.112 ns at worst (shift, fast), clock pin slew 119.7 ps at typical, IR drop 0.23% (VDD) and 0.19% (VSS), power 44.50 mW (clock tree 7.02, sequential 15.66, combinational 1.70, macros 12.76, pads 7.36), 37,424 cells from synthesis and 50,102 placed (972,852 um2, 51.5%), DRC 0 with the extra rules, LVS 23 of 23, gate-level simulation 22 of 22, mutants 28 of 30 and 18 of 20 in the control draw.
