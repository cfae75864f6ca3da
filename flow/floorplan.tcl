source flow/settings.tcl
source flow/pads.tcl
set flow_dir $::env(FLOW_DIR)

# READ
read_lef $tech_lef
read_lef $cell_lef
read_lef $pad_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design pgtrv_chip

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc row_macros {names} {
  global block macro_inst_path
  set insts {}
  foreach name $names {
    set inst [$block findInst [format $macro_inst_path $name]]
    if {$inst eq "NULL"} {
      error "no macro instance [format $macro_inst_path $name]"
    }
    lappend insts $inst
  }
  return $insts
}

proc row_size {insts gap} {
  global dbu
  set width [expr {$gap * ([llength $insts] - 1)}]
  set height 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set width [expr {$width + double([$master getWidth]) / $dbu}]
    set height [expr {max($height, double([$master getHeight]) / $dbu)}]
  }
  return [list $width $height]
}

# AREA OF THE NETLIST
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
set scan_area [master_area [[ord::get_db] findMaster $scan_flop]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match $scan_flop_pattern [$master getName]]} {
      incr flops
      set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
  }
}
set final_cell_area [expr {($cell_area + $scan_growth) * (1.0 + $tree_repair_growth) * (1.0 + $area_margin) + $added_cell_area}]

# CORE SIDE
# The side is the largest that utilization, the macro stack and the pads ask for.
set side_by_area [expr {sqrt(($macro_area + $final_cell_area) / $utilization_target)}]

set side_by_stack $north_band_min
set side_by_row 0.0
foreach row $macro_rows {
  lassign $row band names facing gap
  lassign [row_size [row_macros $names] $gap] width height
  set side_by_stack [expr {$side_by_stack + $band + $height}]
  set side_by_row [expr {max($side_by_row, $width)}]
}

set most_pads 0
dict for {edge pads} $pad_order {
  set most_pads [expr {max($most_pads, [llength $pads])}]
}
set side_by_pads [expr {2.0 * ($io_offset + $pad_depth - $core_offset) + $most_pads * $pad_width}]

set side_needed [expr {max($side_by_area, $side_by_stack, $side_by_row, $side_by_pads)}]
set core_side [expr {ceil($side_needed / $core_grid) * $core_grid}]
set die_side [expr {$core_side + 2.0 * $core_offset}]
set core_top [expr {$core_offset + $core_side}]
set side_below [expr {$core_side - $core_grid}]

set figures [open $flow_dir/1_floorplan.figures w]
foreach {name value} [list \
    netlist_cell_area_um2 [format %.0f $cell_area] \
    flops $flops \
    scan_growth_um2 [format %.0f $scan_growth] \
    added_cell_area_um2 [format %.0f $added_cell_area] \
    predicted_cell_area_um2 [format %.0f $final_cell_area] \
    macro_area_um2 [format %.0f $macro_area] \
    side_by_area_um [format %.1f $side_by_area] \
    side_by_stack_um [format %.1f $side_by_stack] \
    side_by_row_um [format %.1f $side_by_row] \
    side_by_pads_um [format %.1f $side_by_pads] \
    core_side_um [format %.2f $core_side] \
    die_side_um [format %.2f $die_side] \
    die_area_um2 [format %.0f [expr {$die_side * $die_side}]] \
    netlist_utilization [format %.3f [expr {($macro_area + $cell_area) / $core_side / $core_side}]] \
    predicted_utilization [format %.3f [expr {($macro_area + $final_cell_area) / $core_side / $core_side}]] \
    core_side_step_below_um [format %.2f $side_below] \
    predicted_utilization_step_below [format %.3f [expr {($macro_area + $final_cell_area) / $side_below / $side_below}]]] {
  puts $figures "$name $value"
}
close $figures

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_offset $core_offset $core_top $core_top]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD RING
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset
foreach {edge row} {south IO_SOUTH west IO_WEST north IO_NORTH east IO_EAST} {
  place_pads -row $row {*}[dict get $pad_order $edge]
}
place_corners $corner_master
foreach row {IO_SOUTH IO_WEST IO_NORTH IO_EAST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_io_terminals */pad
remove_io_rows

# The pads' signal pins reach every layer from Metal2 to TopMetal2 in the same
# strip, and the port terminals are put on its Metal5 shape, since signals
# keep to Metal1..Metal5 up to the chip's ports.
set port_layer [[ord::get_db_tech] findLayer [lindex [split $signal_layers -] end]]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$port_layer getRoutingLevel]} {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $port_layer {*}$rect
      }
    }
  }
}

# MACRO ROWS
# Each row is centred on the core, on the site and row grid, and turned so
# that the pin edge that the LEF gives faces the channel of the row table.
proc pin_edge {master} {
  set bottom 0
  set top 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$mterm getBBox] yMin] < [$master getHeight] / 2} {
      incr bottom
    } else {
      incr top
    }
  }
  return [expr {$bottom > $top ? "bottom" : "top"}]
}

set row_y $core_offset
set core_middle [expr {$core_offset + $core_side / 2.0}]
set row_pitch [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set macro_report [open $flow_dir/1_floorplan.macros w]
set macro_gaps {}
foreach row $macro_rows {
  lassign $row band names facing gap
  set insts [row_macros $names]
  lassign [row_size $insts $gap] width height
  set row_y [expr {$core_offset + ceil(($row_y + $band - $core_offset) / $row_pitch) * $row_pitch}]
  set x [expr {$core_offset + floor(($core_middle - $width / 2.0 - $core_offset) / $track_pitch_x) * $track_pitch_x}]
  set previous NULL
  foreach inst $insts {
    set master [$inst getMaster]
    if {($facing eq "up") == ([pin_edge $master] eq "top")} {
      set orientation R0
    } else {
      set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation -exact
    puts $macro_report "[$inst getName] [$master getName] $orientation [format %.2f $x] [format %.2f $row_y] pins_$facing"
    if {$previous ne "NULL"} {
      lappend macro_gaps [list $previous $inst]
    }
    set previous $inst
    set x [expr {$x + double([$master getWidth]) / $dbu + $gap}]
    set x [expr {$core_offset + ceil(($x - $core_offset) / $track_pitch_x) * $track_pitch_x}]
  }
  set row_y [expr {$row_y + $height}]
}
close $macro_report
if {$core_top - $row_y < $north_band_min} {
  error "north band of [expr {$core_top - $row_y}] um is below $north_band_min um"
}

# KEEP-OUTS
# The kit has no well-tap cell, so cutting the rows is all of this step.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The gap between the two macros of a row is a passage for wires between
# the bands, not a place for logic. Its rows are removed, so that neither
# cells nor the rails with their via stacks up to TopMetal1 narrow it.
foreach pair $macro_gaps {
  lassign $pair left right
  set a [$left getBBox]
  set b [$right getBBox]
  set gap_left [$a xMax]
  set gap_right [$b xMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $gap_left || [$box xMin] >= $gap_right
        || [$box yMax] <= [$a yMin] - $macro_halo_y * $dbu || [$box yMin] >= [$a yMax] + $macro_halo_y * $dbu} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] x y
    set count [$row getSiteCount]
    odb::dbRow_destroy $row
    set west [expr {max(0, ($gap_left - $x) / $pitch)}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $pitch
    }
    set east_x [expr {$x + int(ceil(double($gap_right - $x) / $pitch)) * $pitch}]
    set east [expr {$count - ($east_x - $x) / $pitch}]
    if {$east > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east $pitch
    }
  }
}

global_connect

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
