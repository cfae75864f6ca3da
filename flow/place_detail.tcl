source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FROM_DB)
source flow/timing.tcl

# REPAIR
# Repair comes after any chain stitch, so the scan enable tree is buffered too.
estimate_parasitics -placement
repair_design

# LEGALIZE
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/4_place_detail.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_detail.electrical.rpt
report_design_area > $reports/4_place_detail.area.rpt

# FIGURES
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match CORE* [$master getType]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set macro_read [lindex [find_timing_paths -from $macros -path_delay max -sort_by_slack] 0]
set macro_write [lindex [find_timing_paths -to $macros -path_delay max -sort_by_slack] 0]
report_checks -from $macros -path_delay max -format end -group_path_count 20 > $reports/4_place_detail.macro_read.rpt

set figures [open $flow_dir/4_place_detail.figures w]
puts $figures "core_cells $cells"
puts $figures "cell_area_um2 [format %.0f $cell_area]"
puts $figures "utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]"
puts $figures "setup_wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $figures "setup_tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $figures "macro_read_slack_ns [sta::format_time [$macro_read slack] 3]"
puts $figures "macro_write_slack_ns [sta::format_time [$macro_write slack] 3]"
close $figures

write_db $flow_dir/4_place_detail.odb
write_def $flow_dir/4_place_detail.def
