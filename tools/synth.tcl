set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set reports $::env(SYNTH_REPORTS)
file mkdir $reports [file dirname $::env(SYNTH_NETLIST)]

set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first because the first library sets the time unit.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# CELL CHOICE
# Pads and clock gates come in by instance only, and scan flops by the swap
# after the floorplan. Tri-state and delay cells stay out of the logic, and
# sg13g2_dfrbp_2 is barred as in the OpenROAD platform.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_sdf* sg13g2_dfrbp_2
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlygate4sd* sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Layout puts no buffers at the ports, which the pads drive.
set_layout_estimate -no_port_buffers

# DESIGN RULES
# Registers keep their source names and polarity, so that sign-off's RTL
# comparison and the equivalence proof can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator /

# SOURCES
read_rtl -top pgtrv_chip -parameter FIT_LANES=$::env(FIT_LANES) {*}$::env(SYNTH_RTL)
link_design
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Clock gates that the RTL places are kept even where their enable is constant.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# BUILD
# The inner stages guide the equivalence proof and leave the netlist as it is.
synthesize -stages [file dirname $::env(SYNTH_NETLIST)]/stages

# REPORTS
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/checks.txt
report_memories > $reports/memories.txt

write_netlist $::env(SYNTH_NETLIST)
