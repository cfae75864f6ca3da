source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FROM_DB)
source flow/timing.tcl

# SETUP REPAIR
# A level's setup repair at placement, on the legalized database that
# flow/place_detail.tcl wrote, so that it starts from the estimates that a
# fresh session makes of these cells.
estimate_parasitics -placement
set start_wns [sta::worst_slack_cmd max]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
detailed_placement
check_placement -verbose

# The session's own view after the repair, for comparison with the fresh
# session of flow/place_timing.tcl on the written database.
estimate_parasitics -placement
set stage_wns [sta::worst_slack_cmd max]

source flow/place_figures.tcl
placement_figures 4_place_detail
set figures [open $flow_dir/4_place_detail.figures a]
puts $figures "setup_worst_legal_ns [sta::format_time $start_wns 3]"
puts $figures "setup_worst_stage_ns [sta::format_time $stage_wns 3]"
close $figures
