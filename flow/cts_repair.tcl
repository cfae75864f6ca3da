source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

set ::clock_tree_built 1
source flow/scenes.tcl
source flow/figures.tcl
source flow/repair.tcl

# REPAIR
# After the tree, on the database that flow/cts.tcl wrote, so that the
# repair starts from the estimates that a fresh session makes.
estimate_parasitics -placement
report_clock_latency > $reports/5_cts.latency_before_repair.rpt
repair_scenes -placement

# LEGALIZE
detailed_placement
check_placement -verbose

# This session's own figures, beside those of the fresh session that
# flow/stage_report.tcl makes on the written database.
estimate_parasitics -placement
stage_reports 5_cts_session

write_db $flow_dir/5_cts.odb
write_def $flow_dir/5_cts.def
