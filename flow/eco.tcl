source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

set ::clock_tree_built 1
source flow/scenes.tcl
source flow/figures.tcl
source flow/repair.tcl

set block [ord::get_db_block]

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

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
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
