source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FROM_DB)
source flow/timing.tcl

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/4_place_detail.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_detail.electrical.rpt

# FIGURES
# They follow the stage's own lines in its figures file.
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set macro_read [lindex [find_timing_paths -from $macros -path_delay max -sort_by_slack] 0]
set macro_write [lindex [find_timing_paths -to $macros -path_delay max -sort_by_slack] 0]
report_checks -from $macros -path_delay max -format end -group_path_count 20 > $reports/4_place_detail.macro_read.rpt

set figures [open $flow_dir/4_place_detail.figures a]
puts $figures "setup_wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $figures "setup_tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $figures "macro_read_slack_ns [sta::format_time [$macro_read slack] 3]"
puts $figures "macro_write_slack_ns [sta::format_time [$macro_write slack] 3]"
close $figures
