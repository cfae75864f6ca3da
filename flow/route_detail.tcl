source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

set ::clock_tree_built 1
source flow/scenes.tcl
source flow/figures.tcl

# FILL
# Plain fill cells go in before routing, so the router sees their pins and
# rails. Decap cells are left out, since they break M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $reports/7_route.drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/7_route.antenna.rpt]

set violations 0
if {[file exists $reports/7_route.drc.rpt]} {
  set report [open $reports/7_route.drc.rpt]
  set violations [regexp -all {violation type:} [read $report]]
  close $report
}

write_db $flow_dir/7_route.odb
write_def $flow_dir/7_route.def

# REPORTS
extract_routed $flow_dir/7_route.spef
stage_reports 7_route
set figures [open $flow_dir/7_route.figures a]
puts $figures "route_violations $violations"
puts $figures "antenna_violations $antennas"
close $figures
puts "detailed route: $violations violations, $antennas antenna violations"
