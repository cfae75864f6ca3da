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

# A level can repair setup here too, on the functional constraints and the
# legalized cells, where placement leaves long wires behind unsized cells.
# The repair runs in a session of its own (flow/place_repair.tcl) on the
# legalized database written here. After legalization this session's wire
# estimates still hold values that the router chose on the global placement:
# on the gated part it read setup 0.60 ns better than a fresh session on the
# same cells before the repair and 0.53 ns better after it, so the repair
# stopped early. Reading the extraction rules again drops those values but
# left 0.12 ns; a fresh session leaves none.
set repair_session [expr {[info exists ::env(PLACE_REPAIR_SESSION)] && $::env(PLACE_REPAIR_SESSION) ne ""}]
if {$place_repair_timing != $repair_session} {
  error "place_repair_timing and PLACE_REPAIR_SESSION must be set together"
}
set stage [expr {$place_repair_timing ? "4_0_legal" : "4_place_detail"}]
check_placement -verbose

# REPORTS
# Timing and limits are reported by flow/place_timing.tcl from the written
# database, for the reason above.
source flow/place_figures.tcl
placement_figures $stage
