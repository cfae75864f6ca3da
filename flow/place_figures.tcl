# Area and cell figures of a placement stage, then its database and DEF.
proc placement_figures {stage} {
  global flow_dir reports
  report_design_area > $reports/$stage.area.rpt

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

  set figures [open $flow_dir/$stage.figures w]
  puts $figures "core_cells $cells"
  puts $figures "cell_area_um2 [format %.0f $cell_area]"
  puts $figures "utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]"
  close $figures

  write_db $flow_dir/$stage.odb
  write_def $flow_dir/$stage.def
}
