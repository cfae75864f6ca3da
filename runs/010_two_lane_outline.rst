Run 010: two-lane layout at the smaller outline
===============================================

Commits b146a17 (outline) and 2125163 (clock slew ECO), flow from synthesis to the filled GDS at 8 threads; sign-off checks other than the bench, DRC and LVS on the routed DEF.

The four-lane core had been sized with 20% for the clock tree and repair and a 3% margin, and the final layout used 47.4% of it (design review finding F2). The layouts had grown 8% from the scan netlist to routing, so the floorplan now takes that growth, a 2% margin and a 51.5% target. For the two-lane netlist this gives a core of 2,056.32 um and a die of 2,782.08 um (7.74 mm2, against the goal of at most 7.91 mm2), where the old allowance would have kept 2,177.28 um.

=============================  ==================  ==================
Figure                         Predicted           Measured
=============================  ==================  ==================
cell area, placed with scan                        917,261 um2
cell area, routed                                  944,323 um2
cell area, after the ECO       961,112 um2         946,607 um2
utilization, placed            51.2% final         50.1%
utilization, final                                 50.8%
=============================  ==================  ==================

The layout grew 8.5% from the scan netlist (872,469 um2) to the end, against the 8% allowed, and the margin absorbed the rest. The macro stack (1,962 um), the widest macro row (1,609 um) and the south pads (1,594 um) all fit the 2,056.32 um side; the north band is 244 um high.

Global route left 11 gcell edges one track over the reduced capacity, all in the gap of the south histogram row, against 38 at the larger outline, and none short of real tracks (congestion map in build/flow/congestion.png). Detailed routing ended with no violation and no antenna fault.

==========================  ==========  ==========  ==========================
Stage                       Setup WNS   Hold WNS    Other
                            func slow   fast
==========================  ==========  ==========  ==========================
detailed placement (flow)   +0.908                  50,158 cells
clock tree (flow)           +0.820      +0.082      1,388 clock buffers
global route (flow)         +0.863      +0.084      11 edges over reserve
detailed route (flow)       +0.945                  0 violations
ECO (flow)                  +0.932      +0.058      52,804 cells
sign-off, before the ECO    +1.014      +0.080      clocks 24 of 27
sign-off, after the ECO     +1.014      +0.083      clocks 27 of 27
==========================  ==========  ==========  ==========================

The sign-off run before the ECO failed the clock check on six clock pins at 155.3 ps at the typical corner against 150 ps. One leaf buffer (sg13g2_buf_2) drove four ring_regs registers and two hist_bank registers 250 um away across a histogram row gap, and the 0.07 pF load gave 156 ps at its output:

::

  fail slew/func/typ_1p20V_25C: 155.3 ps (at most 150), u_core/u_hist_bank/data_upper[1]$_DFF_P_/CLK; 6 of 8738 pins over

The ECO stage now takes every clock buffer whose sinks pass 0.185 ns at the slow corner (about 142 ps at typical) one size up. It upsized ten buffers and routed 585 nets again without a violation. The other sign-off checks run here passed (size, structure, placement, grid, equivalence, antennas, crossings, macros, parasitics, electrical, slack 60 of 60, corners, constrained, SDC, exceptions, RTL comparison, routing). The IR-drop check did not run, since it takes its activity from the bench's workload run, which was not yet updated for two lanes. Two more partial runs judged this layout before the release run. DRC and LVS on the GDS from before the ECO passed (``--only drc,lvs``: DRC 3 of 3 with the extra rules in 7,088 s, LVS 23 of 23), which cleared the bond pads, seal ring and fill at the new die. The bench-based checks on the layout after the ECO (``--only lock,design,bench,coverage,mutants,gatesim,power,ir,faults,goals``) passed bench, coverage, gatesim 20 of 20, mutants, power (69.1 mW), IR (VDD 0.38%, VSS 0.29%) and faults; goals stopped on a missing die_area_um2 figure, which only the size check of a whole run measures. The release run (run 011) repeats all of them on one commit.
