source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

set ::clock_tree_built 1
source flow/scenes.tcl
source flow/figures.tcl
source flow/repair.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# A second round on the first one's database writes under its own stage name.
set stage 8_eco
if {[info exists ::env(ECO_STAGE)]} {
  set stage $::env(ECO_STAGE)
}

# Open items: failing scenes, broken limits and antennas. The output pads
# drive the 10 pF board load, beyond their Liberty limits. Sign-off holds
# those pins to the delay tables instead, so they are no ECO target.
proc open_items {when} {
  global reports stage
  set items {}
  foreach scene [get_scenes] {
    foreach delay {max min} {
      if {[sta::worst_slack_scene $scene $delay] < 0.0} {
        lappend items "[get_property $scene name] $delay"
      }
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits_$when.rpt
  set report [open $reports/$stage.limits_$when.rpt]
  foreach line [split [read $report] \n] {
    if {[string match *VIOLATED* $line] && ![string match u_pad_*/pad* [string trim $line]]} {
      lappend items "limit [lindex $line 0]"
    }
  }
  close $report
  set antennas [check_antennas -report_file $reports/$stage.antenna_$when.rpt]
  if {$antennas > 0} {
    lappend items "antennas $antennas"
  }
  foreach driver [slow_clock_drivers] {
    lappend items "clock slew $driver"
  }
  if {$::eco_gate_slew} {
    foreach item [slow_gate_pins] {
      lappend items "gate slew $item"
    }
  }
  return $items
}

# Clock gates have one size, so a gate whose sinks pass eco_clock_slew gets
# a buffer below it ("output"), and one whose own clock pin passes it gets a
# buffer in front ("clock").
proc slow_gate_pins {} {
  global block eco_clock_slew clock_gate_master
  set items {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
      continue
    }
    set name [$inst getName]
    if {[get_property [get_pins $name/CLK] slew_max] > $eco_clock_slew} {
      lappend items "clock $name"
    }
    set net [get_nets -of_objects [get_pins $name/GCLK]]
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $eco_clock_slew} {
      lappend items "output $name"
    }
  }
  return $items
}

# Sign-off holds every clock pin to 150 ps at the typical corner, which is
# about 0.77 of the slow corner's slew. A clock buffer whose sinks pass
# eco_clock_slew at the slow corner is named for one size up.
proc slow_clock_drivers {} {
  global block eco_clock_slew cts_buffers
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } else {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$driver ne "" && $worst > $eco_clock_slew} {
      set size [lsearch $cts_buffers [[$driver getMaster] getName]]
      if {$size >= 0 && $size < [llength $cts_buffers] - 1} {
        lappend drivers [$driver getName]
      }
    }
  }
  return $drivers
}

# FIND
file delete $reports/$stage.drc.rpt
extract_routed $flow_dir/$stage.before.spef
set items [open_items before]
set item_report [open $reports/$stage.items.rpt w]
puts $item_report "before [llength $items]"
foreach item $items {
  puts $item_report $item
}

if {[llength $items] == 0} {
  puts "eco: nothing to fix"
} else {
  puts "eco: [llength $items] open items"

  # EDIT
  # Cells that were there before stay locked while new and resized cells
  # are legalized, so the routes of the rest stay valid.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  repair_scenes -global_routing
  foreach item $items {
    if {[string match "clock slew *" $item]} {
      set driver [$block findInst [lindex $item 2]]
      set size [lsearch $cts_buffers [[$driver getMaster] getName]]
      replace_cell [$driver getName] [lindex $cts_buffers [expr {$size + 1}]]
    }
  }
  set gate_buffers 0
  foreach item $items {
    if {![string match "gate slew *" $item]} {
      continue
    }
    lassign $item - - kind name
    set box [[$block findInst $name] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    if {$kind eq "clock"} {
      set loads [get_pins $name/CLK]
    } else {
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]
    }
    set buffer [insert_buffer -buffer_cell $cts_gate_clock_buffer -load_pins $loads -location $location \
      -buffer_name eco_gate_${stage}_$gate_buffers -net_name eco_gate_${stage}_$gate_buffers]
    set_dont_touch $buffer
    puts "eco: $kind of $name buffered"
    incr gate_buffers
  }

  # Names start with a letter: the netlist writer does not escape a name
  # that starts with the stage's digit, and Verilog readers refuse it.
  # A macro input over its slew limit is driven from afar, as by a hold delay
  # cell that repair placed across the macro from the pin. A level can have
  # a buffer put at the pin, outside the keep-out, to drive the pin's own
  # short wire.
  set pin_buffers 0
  if {$eco_macro_pin_buffer} {
    foreach item $items {
      if {![string match "limit *" $item]} {
        continue
      }
      set pin [get_pins -quiet [lindex $item 1]]
      if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] getType] ne "BLOCK"} {
        continue
      }
      set pin_box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
      set outline [$inst getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      if {[$pin_box yMin] - [$outline yMin] < [$outline yMax] - [$pin_box yMax]} {
        set y [expr {double([$outline yMin]) / $dbu - $macro_halo_y - 4.0}]
      } else {
        set y [expr {double([$outline yMax]) / $dbu + $macro_halo_y}]
      }
      insert_buffer -buffer_cell $eco_macro_pin_buffer_cell -load_pins $pin -location [list $x $y] \
        -buffer_name eco_pin_${stage}_$pin_buffers -net_name eco_pin_${stage}_$pin_buffers
      puts "eco: [get_full_name $pin] buffered at its pin"
      incr pin_buffers
    }
  }

  # A level can leave the cells within eco_unlock_window um of a new or
  # resized cell free, so that the legalizer makes room beside it rather
  # than carrying it far off: a clock leaf sized up in a full row was moved
  # 630 um, across a macro from its sinks.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  set window [expr {round($eco_unlock_window * $dbu)}]
  set free_boxes {}
  if {$window > 0} {
    foreach inst $changed {
      set box [$inst getBBox]
      lappend free_boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
        [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
    }
  }
  set locked {}
  set freed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      set near 0
      if {[llength $free_boxes] > 0} {
        lassign [$inst getLocation] x y
        foreach box $free_boxes {
          lassign $box x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set near 1
            break
          }
        }
      }
      if {$near} {
        incr freed
        continue
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set start_places [dict create]
  foreach inst $changed {
    dict set start_places [$inst getName] [$inst getLocation]
  }
  detailed_placement
  set farthest 0.0
  set farthest_name ""
  dict for {name place} $start_places {
    lassign $place x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set move [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if {$move > $farthest} {
      set farthest $move
      set farthest_name $name
    }
  }
  puts [format "eco: %d new or resized cells, %d cells beside them left free, farthest move %.1f um (%s)" \
    [llength $changed] $freed $farthest $farthest_name]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net on a new, resized or moved cell is routed again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental

  # ROUTE
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $reports/$stage.drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

set violations 0
if {[file exists $reports/$stage.drc.rpt]} {
  set report [open $reports/$stage.drc.rpt]
  set violations [regexp -all {violation type:} [read $report]]
  close $report
} elseif {[file exists $reports/7_route.drc.rpt]} {
  set report [open $reports/7_route.drc.rpt]
  set violations [regexp -all {violation type:} [read $report]]
  close $report
}

write_db $flow_dir/$stage.odb
write_def $flow_dir/$stage.def

# REPORTS
extract_routed $flow_dir/$stage.spef
set items [open_items after]
set antennas [check_antennas]
puts $item_report "after [llength $items]"
foreach item $items {
  puts $item_report $item
}
close $item_report
stage_reports $stage
set figures [open $flow_dir/$stage.figures a]
puts $figures "route_violations $violations"
puts $figures "antenna_violations $antennas"
puts $figures "open_items [llength $items]"
close $figures
