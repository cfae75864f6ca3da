# MODE
if {![info exists sdc_mode]} {
  if {[info exists SIGNOFF_MODE]} {
    set sdc_mode $SIGNOFF_MODE
  } elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
  } else {
    set sdc_mode func
  }
}
if {$sdc_mode ni {func shift bist}} {
  error "pgtrv_chip.sdc: unknown mode $sdc_mode"
}
set test_clocking [expr {$sdc_mode eq "shift"}]

# CORE CLOCK
if {$test_clocking} {
  set clk_period 40.0
  set clk_setup_margin 1.2
} else {
  set clk_period 8.695
  set clk_setup_margin 0.261
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_margin [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

if {!$test_clocking} {

  # LINK CLOCK
  create_clock -name lnk_clk -period 10.0 [get_ports lnk_clk]
  set_clock_uncertainty -setup 0.3 [get_clocks lnk_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks lnk_clk]

  # RING CLOCK
  create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
  set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

  # RESULT CLOCK
  # The beat registers run on the divider output behind the test clock mux.
  # The clock is created on the mux, not on the divider register itself,
  # because the tree builder fails on a generated clock at a divider's output.
  create_generated_clock -name res_beat_clk -source [get_ports clk] -divide_by 2 \
    [get_pins u_core/u_result_tx/u_beat_clk_mux/u_cell/X]
  # The divider also drives the res_clk pad, and the result pins are timed
  # against the forwarded clock at that port.
  create_generated_clock -name res_clk -source [get_ports clk] -divide_by 2 [get_ports res_clk]
  set_clock_uncertainty -setup 0.522 [get_clocks {res_beat_clk res_clk}]
  set_clock_uncertainty -hold 0.05 [get_clocks {res_beat_clk res_clk}]
}

# AFTER THE CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
if {$test_clocking} {
  # Test clocking puts the link, ring and result registers on clk through
  # their clock muxes. scan_en stays free, so shift and capture are both timed.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional clocking in func and bist.
  set_case_analysis 0 [get_ports test_mode]
  # No scan shift in func and bist.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

if {!$test_clocking} {

  # LINK PORTS
  set link_inputs [get_ports {lnk_d[*] lnk_frame lnk_rf}]
  set_input_delay -clock lnk_clk -max 4.5 $link_inputs
  set_input_delay -clock lnk_clk -min 1.0 $link_inputs

  # RESULT PORTS
  set result_outputs [get_ports {res_d[*] res_frame}]
  set_output_delay -clock res_clk -max 7.8 $result_outputs
  set_output_delay -clock res_clk -min 0.0 $result_outputs

  # RING PORTS
  set_input_delay -clock ring_clk -max 45.0 [get_ports ring_in]
  set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in]
  # The next chip needs its ring_in valid 45 ns after the shared ring_clk
  # edge, so ring_out settles within 45 ns, which is an output delay of 55 ns.
  set_output_delay -clock ring_clk -max 55.0 [get_ports ring_out]
  set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

} else {

  # TESTER PORTS
  # The tester drives every input 5 to 10 ns after the rising edge of clk at
  # its pin and strobes the outputs 10 ns before the next one.
  set tester_inputs [get_ports {lnk_d[*] lnk_frame lnk_rf ring_in scan_en}]
  set_input_delay -clock clk -max 10.0 $tester_inputs
  set_input_delay -clock clk -min 5.0 $tester_inputs
  set tester_outputs [get_ports {res_d[*] res_frame res_clk ring_out}]
  set_output_delay -clock clk -max 10.0 $tester_outputs
  set_output_delay -clock clk -min 0.0 $tester_outputs
}

# ASYNCHRONOUS PORTS
# spot reaches its synchronizer in hist_bank within one core cycle of the
# pin, which adds at most a cycle to the strobe's two or three.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports spot]
set_false_path -hold -from [get_ports spot]

# rst_n reaches every reset synchronizer, and in test clocking every
# flip-flop, within one core cycle of the pin. It asserts at once and is
# released through the synchronizers, or by the tester in test clocking.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# interlock is read by the beam control without a clock. Its pin follows the
# deciding registers within 10 ns, with the pad and the 10 pF board load.
set_max_delay -ignore_clock_latency 10.0 -to [get_ports interlock]
set_false_path -hold -to [get_ports interlock]

# CLOCK DOMAIN CROSSINGS
# Every crossing is bounded by one core cycle. The fields beside a toggle
# load on the same edge as the toggle, and the receiver reads them two of its
# own edges after its synchronizer first samples the toggle, or later, so
# they have settled by then. The sender holds them much longer than the
# bound, the synchronizer and the read take together: a whole frame (320 ns)
# for the link words, which link_capture reads in 17 cycles, and until the
# acknowledge for the ring fields. In test clocking every domain is on clk
# and these paths are timed as they are.
if {!$test_clocking} {
  set crossing_bound 8.695

  # Link frame toggle into link_capture.
  set toggle [get_cells u_core/u_link_rx/frame_toggle*]
  set first_stage [get_pins u_core/u_link_capture/u_toggle_sync/meta*/D]
  set_max_delay -ignore_clock_latency $crossing_bound -from $toggle -to $first_stage
  set_false_path -hold -from $toggle -to $first_stage

  # Link frame words, held beside the toggle.
  set held [get_cells u_core/u_link_rx/frame_word*]
  set_max_delay -ignore_clock_latency $crossing_bound -from $held -to [get_clocks clk]
  set_false_path -hold -from $held -to [get_clocks clk]

  # Ring request toggle into ring_regs.
  set toggle [get_cells u_core/u_ring_link/req_toggle*]
  set first_stage [get_pins u_core/u_ring_regs/u_req_sync/meta*/D]
  set_max_delay -ignore_clock_latency $crossing_bound -from $toggle -to $first_stage
  set_false_path -hold -from $toggle -to $first_stage

  # Ring request fields, held beside the toggle until the acknowledge.
  set held [get_cells u_core/u_ring_link/held_frame*]
  set_max_delay -ignore_clock_latency $crossing_bound -from $held -to [get_clocks clk]
  set_false_path -hold -from $held -to [get_clocks clk]

  # Ring frame error toggle into ring_regs.
  set toggle [get_cells u_core/u_ring_link/err_toggle*]
  set first_stage [get_pins u_core/u_ring_regs/u_err_sync/meta*/D]
  set_max_delay -ignore_clock_latency $crossing_bound -from $toggle -to $first_stage
  set_false_path -hold -from $toggle -to $first_stage

  # Ring acknowledge toggle into ring_link.
  set toggle [get_cells u_core/u_ring_regs/ack_toggle*]
  set first_stage [get_pins u_core/u_ring_link/u_ack_sync/meta*/D]
  set_max_delay -ignore_clock_latency $crossing_bound -from $toggle -to $first_stage
  set_false_path -hold -from $toggle -to $first_stage

  # Acknowledge status and read data, held beside the toggle until the next request.
  set held [get_cells {u_core/u_ring_regs/ack_ok* u_core/u_ring_regs/ack_data*}]
  set_max_delay -ignore_clock_latency $crossing_bound -from $held -to [get_clocks ring_clk]
  set_false_path -hold -from $held -to [get_clocks ring_clk]

  # Link soft reset into the link clock's reset synchronizer. It asserts the
  # synchronizer at once and is released on two link clock edges.
  set soft_reset [get_cells u_core/u_ring_regs/link_soft_q*]
  set_max_delay -ignore_clock_latency $crossing_bound -from $soft_reset -to [get_clocks lnk_clk]
  set_false_path -hold -from $soft_reset -to [get_clocks lnk_clk]
}

# SCAN DATA
# The chains join link, ring, result and core registers without lockups,
# since every domain runs on clk in test clocking. In func and bist scan_en
# is held at 0, so no flip-flop takes its scan data, and the scan data checks
# are disabled rather than timed between unrelated clocks. The scan flip-flops
# appear after the floorplan, so the netlist from synthesis has none.
if {!$test_clocking} {
  set scan_flops [get_cells -quiet -filter {ref_name =~ sg13g2_sdf*} *]
  if {[llength $scan_flops] > 0} {
    set_disable_timing -from CLK -to SCD $scan_flops
  }
}
