# A stage's reports and figures (flow/figures.tcl) from a fresh session on
# the database that it wrote, with the wires estimated from the placement.
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

set ::clock_tree_built 1
source flow/scenes.tcl
source flow/figures.tcl

estimate_parasitics -placement
stage_reports $::env(STAGE)
