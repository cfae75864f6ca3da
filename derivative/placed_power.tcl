source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

# TYPICAL CORNER
foreach lib $typ_libs {
  read_liberty $lib
}
read_db $::env(FROM_DB)
read_sdc $::env(SDC)

# WIRES
set extract_options {}
if {[info exists ::env(PNR_ESTIMATE_HOOK)] && $::env(PNR_ESTIMATE_HOOK) ne ""} {
  source $::env(PNR_ESTIMATE_HOOK)
} else {
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ACTIVITY
# Clocks stay ideal and the tree is not built, so the clock nets are the
# placed nets from each root, gate or mux to its sinks, with their estimated
# wire. The tree's buffers and their wire are left out of every figure.
set activity_scope pgtrv_tb/dut
if {[info exists ::env(ACTIVITY_SCOPE)] && $::env(ACTIVITY_SCOPE) ne ""} {
  set activity_scope $::env(ACTIVITY_SCOPE)
}
read_saif -scope $activity_scope $::env(ACTIVITY)

# The timer gives the pins of an ideal clock the clock's own rate whatever was
# read, and a tie cell's output no activity of its own. Both count as known,
# since the clocks run throughout the workload and ties never switch.
set pins 0
set sources [dict create simulation 0 clock 0 tie 0 other 0]
set unannotated [open $reports/4_place_power.unannotated.txt w]
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq ""} {
    continue
  }
  set tie [expr {[llength [get_pins -quiet -of_objects $inst -filter "direction == input"]] == 0}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "saif"} {
      dict incr sources simulation
    } elseif {$origin eq "clock"} {
      dict incr sources clock
    } elseif {$tie} {
      dict incr sources tie
    } else {
      dict incr sources other
      puts $unannotated "[get_full_name $pin] [get_property $inst ref_name] $origin"
    }
  }
}
close $unannotated
set known [expr {$pins - [dict get $sources other]}]
set share [expr {$pins > 0 ? double($known) / $pins : 0.0}]
puts [format "activity: %d of %d pins known (%.1f%%): %d simulated, %d on ideal clocks, %d tie outputs" \
  $known $pins [expr {100 * $share}] [dict get $sources simulation] [dict get $sources clock] [dict get $sources tie]]

# An estimate on propagated activity is not worth quoting.
set minimum_share 0.95
if {$share < $minimum_share} {
  error [format "the activity of only %.1f%% of the pins is known, under %.0f%%" \
    [expr {100 * $share}] [expr {100 * $minimum_share}]]
}

# POWER
report_power -digits 4 > $reports/4_place_power.rpt
report_power -instances [get_cells *] -highest_power_instances 50 -digits 4 > $reports/4_place_power.instances.rpt
report_power -format json -digits 6 > $reports/4_place_power.json

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc json_values {text key} {
  return [lmap {- value} [regexp -all -inline "\"$key\": *(\[-0-9.eE+\]+)" $text] {expr {$value * 1e3}}]
}

set power [dict create]
set groups [read_file $reports/4_place_power.json]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  set start [string first "\"$group\":" $groups]
  if {$start < 0} {
    error "report_power gives no group $group"
  }
  dict set power $group [lindex [json_values [string range $groups $start end] total] 0]
}

# CLOCK NETS
# Each clock pad drives its placed clock net directly, so the timer charges
# the net's switching to the pad. It is moved to the clock network, where
# the tree's root buffer takes it once the tree is built.
set clock_pads {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  if {[get_property $pin clocks] eq ""} {
    continue
  }
  set inst [get_cells -of_objects $pin]
  if {[string match PAD* [[[sta::sta_to_db_inst $inst] getMaster] getType]]} {
    lappend clock_pads $inst
  }
}
set clock_pad_switching 0.0
if {[llength $clock_pads] > 0} {
  report_power -instances $clock_pads -format json -digits 6 > $reports/4_place_power.clock_pads.json
  foreach value [json_values [read_file $reports/4_place_power.clock_pads.json] switching] {
    set clock_pad_switching [expr {$clock_pad_switching + $value}]
  }
}

set rows [list \
  sequential [dict get $power Sequential] \
  clock [expr {[dict get $power Clock] + $clock_pad_switching}] \
  combinational [dict get $power Combinational] \
  macro [dict get $power Macro] \
  pad [expr {[dict get $power Pad] - $clock_pad_switching}]]
set total [dict get $power Total]
set sum 0.0
foreach {group value} $rows {
  set sum [expr {$sum + $value}]
}
if {abs($total - $sum) > 0.01 * $total} {
  error [format "the groups add up to %.2f mW, the total is %.2f mW" $sum $total]
}

set figures [open $flow_dir/4_place_power.figures w]
puts $figures "activity_pins $pins"
dict for {source count} $sources {
  puts $figures "activity_${source}_pins $count"
}
puts $figures "activity_known_pct [format %.1f [expr {100 * $share}]]"
foreach {group value} $rows {
  puts $figures "${group}_power_mw [format %.2f $value]"
}
puts $figures "clock_pad_net_switching_mw [format %.2f $clock_pad_switching]"
puts $figures "power_mw [format %.2f $total]"
close $figures

set table [open $reports/4_place_power.groups.rpt w]
puts $table "Power at placement on the workload, typical corner, ideal clocks without the tree (mW)"
foreach {group value} $rows {
  puts $table [format "%-16s %8.2f" $group $value]
}
puts $table [format "%-16s %8.2f" total $total]
close $table
puts [read_file $reports/4_place_power.groups.rpt]
