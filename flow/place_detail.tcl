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
if {$place_repair_timing} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
  detailed_placement
}
check_placement -verbose

# REPORTS
# Timing and limits are reported by flow/place_timing.tcl from the written
# database. This session estimated the wires on the global placement, and
# estimate_parasitics keeps those estimates through the repair and the moves
# that follow.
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

set figures [open $flow_dir/4_place_detail.figures w]
puts $figures "core_cells $cells"
puts $figures "cell_area_um2 [format %.0f $cell_area]"
puts $figures "utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]"
close $figures

write_db $flow_dir/4_place_detail.odb
write_def $flow_dir/4_place_detail.def
