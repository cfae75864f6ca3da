source flow/settings.tcl

set minimum_slack 0.5  ;# ns
set macro_count 8

# SLOW CORNER, FUNCTIONAL MODE
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FROM_DB)

# The SDC propagates the clocks only once the tree is built, and the
# routed design must be timed with the tree's own delays.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# The SPEF must cover every driven net, or the slack would come from
# estimates without a word. A driver without loads, such as a spare
# inverter left by synthesis, needs no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}

# PATHS BY MACRO
# Read paths start at the macro's clock pin, write paths end at its data,
# address and enable pins. Both sides are reported, and the worse one is
# held to the limit.
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
set failures 0
if {[llength $macros] != $macro_count} {
  puts "FAIL macro slack: [llength $macros] macros found, $macro_count expected"
  incr failures
}
if {[llength $unannotated] > 0} {
  puts "FAIL macro slack: [llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
  incr failures
}

set worst_slack 1e9
set named {}
foreach cell $macros {
  lappend named [list [get_full_name $cell] $cell]
}
foreach entry [lsort -index 0 $named] {
  lassign $entry macro cell
  set line "$macro ([get_property $cell ref_name]):"
  set macro_worst 1e9
  foreach {side option} {read -from write -to} {
    set path [lindex [find_timing_paths $option $cell -path_delay max -sort_by_slack] 0]
    if {$path eq ""} {
      puts "FAIL macro slack: no $side path at $macro"
      incr failures
      continue
    }
    set slack [get_property $path slack]
    set macro_worst [expr {min($macro_worst, $slack)}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    append line [format " %s %.3f ns (%s -> %s)" $side $slack $start $end]
  }
  set worst_slack [expr {min($worst_slack, $macro_worst)}]
  set verdict [expr {$macro_worst >= $minimum_slack ? "ok" : "MISS"}]
  puts "$verdict $line"
  if {$verdict eq "MISS"} {
    incr failures
  }
}

if {[info exists ::env(REPORT)]} {
  report_checks -from $macros -path_delay max -group_path_count 8 -format full_clock_expanded > $::env(REPORT)
  report_checks -to $macros -path_delay max -group_path_count 8 -format full_clock_expanded >> $::env(REPORT)
}

if {$failures > 0} {
  puts [format "FAIL macro slack: worst %.3f ns, limit %.1f ns, %d failures, parasitics %s" $worst_slack $minimum_slack \
    $failures [file tail $::env(SPEF)]]
  exit 1
}
puts [format "PASS macro slack: worst %.3f ns, limit %.1f ns, parasitics %s" $worst_slack $minimum_slack \
  [file tail $::env(SPEF)]]
exit 0
