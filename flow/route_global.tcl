source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

set ::clock_tree_built 1
source flow/scenes.tcl
source flow/figures.tcl
source flow/repair.tcl

# LAYER ADJUSTMENTS
dict for {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# RESET TREE SPACING
# A level can give the reset tree's nets a non-default rule of wider
# spacing, against the noise that the router's estimate finds on them.
if {$reset_ndr_spacing ne ""} {
  create_ndr -name reset_spacing -spacing $reset_ndr_spacing
  set reset_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[string match reset_net_* [$net getName]]} {
      assign_ndr -ndr reset_spacing -net [$net getName]
      incr reset_nets
    }
  }
  puts "reset tree nets with spacing $reset_ndr_spacing: $reset_nets"
}

# GLOBAL ROUTE
# Without -allow_congestion the route stops where a gcell edge is short of
# real tracks, so detailed routing never starts on overflow. The report lists
# the edges above the capacity left after the adjustments. The router keeps
# its name for the incremental route below, which writes the final report.
file delete $reports/6_grt.congestion.rpt
global_route -verbose -congestion_report_file $reports/6_grt.congestion.rpt

# INCREMENTAL REPAIR
estimate_parasitics -global_routing
stage_reports 6_grt_before_repair
global_route -start_incremental
repair_scenes -global_routing
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports/6_grt.antenna.rpt]

# REPORTS
estimate_parasitics -global_routing
stage_reports 6_grt

# Edges above the adjusted capacity, and their excess in tracks.
set excess 0
set edges 0
if {[file exists $reports/6_grt.congestion.rpt]} {
  set report [open $reports/6_grt.congestion.rpt]
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $report]] {
    incr excess $tracks
    incr edges
  }
  close $report
}
set figures [open $flow_dir/6_grt.figures a]
puts $figures "adjusted_excess_tracks $excess"
puts $figures "adjusted_excess_edges $edges"
puts $figures "antenna_violations $antennas"
close $figures
puts "global route: $excess tracks above the adjusted capacity on $edges gcell edges,\
  $antennas antenna violations"

write_db $flow_dir/6_grt.odb
write_def $flow_dir/6_grt.def
