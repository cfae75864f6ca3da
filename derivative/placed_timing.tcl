source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

source flow/scenes.tcl
source flow/figures.tcl

# Clocks stay ideal until the tree is built, so these are placement figures
# with the modes' uncertainty and derates.
estimate_parasitics -placement
stage_reports 4_place_scenes

# WORST ENDS
foreach scene {func_slow shift_slow} {
  report_checks -scenes $scene -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
    > $reports/4_place_scenes.$scene.ends.rpt
  report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded -fields {cap slew fanout} \
    > $reports/4_place_scenes.$scene.paths.rpt
}

# MERGE TREE ROOT
# The trial placement's only func miss ended in the root node's registers.
report_checks -scenes func_slow -path_delay max -to [get_cells u_core/u_merge_tree/u_root_node/*] \
  -format full_clock_expanded -fields {cap slew fanout} > $reports/4_place_scenes.merge_root.rpt
