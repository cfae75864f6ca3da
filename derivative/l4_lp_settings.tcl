source derivative/l4_settings.tcl

# FLOORPLAN
# The gates take 93,000 um2 of hold paths out of the netlist, 85,000 of them
# in the south band, whose cells filled 31% of its 420 um in the gated trial
# placement. At release 1.0's 41% they need 330 um of rows at the width of a
# 68-step core, and the north band takes what is left above the macro stack.
set macro_rows {
  {330.0 {u_ref_2 u_ref_3} up 100.0}
  {260.24 {u_hist_0_b u_hist_1_b} down 200.0}
  {230 {u_hist_0_a u_hist_1_a} up 200.0}
  {260.24 {u_ref_0 u_ref_1} down 100.0}
}

# Layout adds cells for the gates beyond the measured growth: a hold delay
# cell on each of the 544 frame word paths, whose D pins now hang straight
# on the shift registers (release 2.0's 544 shift register paths of the same
# kind took 34), and a tree buffer below each of the 188 gates.
set added_cell_area [expr {544 * 14.5152 + 188 * 23.5872}]

# PLACEMENT
# Each gate goes to the centre of its bank once global placement has placed
# the bank.
set place_gates_at_banks 1

# hist_bank's read-modify-write pipeline of each half reads macros in both
# histogram rows, so its registers spread over about 900 um. On the gated
# netlist the placer left those paths behind weak cells on 0.1 pF wires, 7 ns
# short, which the stage's design repair does not size, so the stage repairs
# setup as well.
set place_repair_timing 1

# After the tree a gate's clock pin leads its flip-flops by about 0.5 ns at
# the slow corner, the gate and one buffer below it. Placement times ideal
# clocks, so the enables are judged with that lead as a latency on the
# gates' clock pins.
set gate_clock_lead 0.5

# CLOCK TREE
# The gates are checked and their slow clock pins buffered after the tree,
# the repair runs in a session of its own, and the ECO mends slow clock pins
# at and below the gates.
set cts_gate_checks 1
set cts_repair_session 1
set eco_gate_slew 1

# PLACEMENT DENSITY AT THE CROSSROADS
# The middle band is the part's densest band (about 50% of its area, 55 to
# 85% in 50 um bins in the trial layout), and its stretch between the two
# histogram row gaps is where routes from channel N and channel S come out of
# the gaps and turn along the band. There the trial global route left 1,808
# tracks above the adjusted capacity on 868 gcell edges, 16 of them short of
# real tracks, with 100 to 160 repair buffers in each 100 um of the band.
# The placer is held to 45% over the gaps' width and 100 um on each side.
set place_density_boxes {{1190.88 1368.89 1590.88 1598.94 45}}

# READ REGISTERS
# Timing-driven placement left 18 read registers behind buffers, up to 250 um
# from their macro pins, and after routing the worst histogram read had
# +0.44 ns through two repair buffers (trial layout). Those buffers are taken
# out so that every read register goes to its pin.
set place_unbuffer_reads 1

# ECO AT MACRO PINS
# In the trial layout a hold delay cell that repair placed across a
# reference macro from its pin drove A_DIN[6] over 200 um of wire, at
# 0.79 ns against the macro's 0.595 ns, and repair did not mend it; the ECO
# puts a buffer at such a pin.
set eco_macro_pin_buffer 1

# CLOCK LEAVES
# In the trial layout 99 of 1,807 clock leaves stood over 80 um from their
# sinks, the worst 250 to 400 um away across a reference macro, where the
# legalizer had put them; their sinks reached 229 ps at the typical corner
# (sign-off), against 150. The tree builds with a slow-corner slew aim of
# 0.17 ns, and leaves over 50 um from their sinks move to them.
set cts_max_slew 0.17
set cts_leaf_max_distance 50

# The stages' design repair keeps 10% of the slew and 15% of the
# capacitance limits in hand: the sign-off's slow corner scales the
# extraction up by 1.12, and with 5% in hand two nets still reached 303 and
# 308 fF there against 300 in a trial layout.
set repair_design_options {-slew_margin 10 -cap_margin 15}

# RESET TREE SPACING
# The router's noise estimate flagged 6 reset tree nets in release 2.0's ECO
# and 11 in the gated part's trial layout (RSZ-9971). The reset tree's nets
# route at twice the layers' spacing.
set reset_ndr_spacing *2

# ECO LEGALIZATION
# A clock leaf that the ECO sized up in a full row of channel S was moved
# 630 um, into the south band across a reference macro from its sinks, and
# its sinks passed the ECO's slew aim. Cells within 15 um of a new or
# resized cell stay free, so that the legalizer makes room beside it.
set eco_unlock_window 15
