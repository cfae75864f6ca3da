Run 040: the ungated part's worst hold end, flow's and sign-off's extraction
============================================================================

Commit 3d0b185, ``make l4-hold-trace THREADS=2`` on run 039's build of ``pgtrv_chip_l4`` (its final database, the flow's extraction after the third ECO round, and the sign-off's extraction for its fast corner, from that run's parasitics folder). The target times one end, u_core/u_hist_0_a/u_mem/B_DIN[27], in the functional mode at the fast corner with the flow's libraries and constraints, once with each extraction. Its bad case, a pin that does not exist, stopped the target with an error.

::

   hold slack at u_core/u_hist_0_a/u_mem/B_DIN[27]: 0.0909 ns, parasitics 8_2_eco.spef
   hold slack at u_core/u_hist_0_a/u_mem/B_DIN[27]: 0.0458 ns, parasitics fast_1p32V_m40C.spef

The sign-off's own report of the same end in run 039 reads +0.0655 ns.

==========================================  =====================  ======================
Point on the path                           Flow's extraction      Sign-off's fast one
==========================================  =====================  ======================
launch clock at write_data[27]/CLK          0.8927 ns              0.8325 ns
load on write_data[27]/Q                    0.1576 pF              0.1404 pF
arrival at B_DIN[27]                        1.5174 ns              1.4182 ns
capture clock at B_CLK                      1.0830 ns              1.0260 ns
required time (hold 0.358 ns)               1.4265 ns              1.3724 ns
slack                                       +0.0909 ns             +0.0458 ns
==========================================  =====================  ======================

The path is the register, an and2 and two buf_1 hold buffers (hold14918 and hold14944) that the flow's hold repair put there. Same cells, same libraries, same timer: the 0.045 ns between the two columns is the extraction alone. The sign-off's fast corner holds the wires to 0.88 of the nominal capacitance (its note on corners), so the data path and the launch clock get faster than in the flow's view. The capture side gets faster too, but less.

Cause. The flow's hold repair stops once every end reads at least its 0.08 ns margin (flow/settings.tcl, timing repair). It reads the fast corner on the nominal extraction. An end that the repair leaves just over its margin therefore keeps 0.03 to 0.05 ns less at sign-off. This end is such an end: +0.091 ns after the second and the third ECO rounds by the flow, +0.065 ns by the sign-off. Release 2.0's worst hold end was +0.128 ns at sign-off (run 023); how close its repair had left its ends to the margin was not read.

Not changed: the flow's hold repair still reads nominal wires at the fast corner. Repairing on wires scaled to 0.88 would change every layout; the sign-off's hold slack is positive at every level as it stands.
