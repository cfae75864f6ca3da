source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

# LIBRARIES AND MODES
# The slow corner of func, shift and bist, each with its own constraints.
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FROM_DB)

set bist_sdc constraints/pgtrv_chip.bist.sdc
if {[info exists ::env(BIST_SDC)] && $::env(BIST_SDC) ne ""} {
  set bist_sdc $::env(BIST_SDC)
}
set timing_modes [list func $::env(SDC) shift $::env(SHIFT_SDC) bist $bist_sdc]
dict for {mode sdc} $timing_modes {
  read_sdc -mode $mode $sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
}
set scenes [lmap mode [dict keys $timing_modes] {string cat $mode _slow}]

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

# CLOCK GATES
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates] == 0} {
  error "no sg13g2_slgcp_1 instance in $::env(FROM_DB)"
}
if {![info exists gate_clock_lead]} {
  set gate_clock_lead 0.5
}
set lead_seconds [expr {$gate_clock_lead * 1e-9}]
set gate_pins [dict create]
foreach gate $gates {
  set name [get_full_name $gate]
  dict set gate_pins $name enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
  dict set gate_pins $name output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
}
set gate_names [lsort [dict keys $gate_pins]]
set gate_clock_pins [get_pins -of_objects $gates -filter "lib_pin_name == CLK"]
set gate_output_pins [get_pins -of_objects $gates -filter "lib_pin_name == GCLK"]

# Cells behind each gate, for the check of their arrivals.
set gated_cells [dict create]
foreach name $gate_names {
  set net [get_nets -quiet -of_objects [dict get $gate_pins $name output]]
  set sinks {}
  if {$net ne ""} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend sinks [get_full_name [get_cells -of_objects $pin]]
    }
  }
  foreach cell $sinks {
    dict set gated_cells $cell $name
  }
  puts [format "gate %s drives %d clock pins" $name [llength $sinks]]
}

# Worst setup slack into each gate's enable, by scene, in ns: of the paths
# timed against the clock, and of those bounded by set_max_delay alone.
proc gate_slacks {} {
  global gate_names gate_pins scenes
  set slacks [dict create]
  foreach name $gate_names {
    foreach scene $scenes {
      dict set slacks $name $scene clocked ""
      dict set slacks $name $scene bound ""
      foreach end [find_timing_paths -scenes $scene -path_delay max -to [dict get $gate_pins $name enable] \
                     -group_path_count 1 -endpoint_path_count 1] {
        set kind [expr {[$end is_path_delay] ? "bound" : "clocked"}]
        set slack [expr {[$end slack] * 1e9}]
        set worst [dict get $slacks $name $scene $kind]
        if {$worst eq "" || $slack < $worst} {
          dict set slacks $name $scene $kind $slack
        }
      }
    }
  }
  return $slacks
}

# Clock latency at both ends of the worst path to every endpoint, by scene
# and capture clock. Paths under set_max_delay -ignore_clock_latency take no
# latency, so they are left out.
proc end_latencies {} {
  global scenes
  set latencies [dict create]
  foreach scene $scenes {
    foreach end [find_timing_paths -scenes $scene -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$end is_path_delay]} {
        continue
      }
      set pin [$end endpoint]
      dict set latencies $scene "[get_full_name $pin] [get_name [$end target_clk]]" \
        [list [get_full_name [get_cells -of_objects $pin]] [$end source_clk_latency] [$end target_clk_delay]]
    }
  }
  return $latencies
}

proc worst_slack {slacks name kind} {
  set worst ""
  dict for {scene values} [dict get $slacks $name] {
    set slack [dict get $values $kind]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return "-"
  }
  return [format %.3f $slack]
}

proc enable_paths {file} {
  global gate_names gate_pins scenes
  set report [open $file w]
  close $report
  foreach name $gate_names {
    foreach scene $scenes {
      report_checks -scenes $scene -path_delay max -to [dict get $gate_pins $name enable] -format full_clock_expanded \
        -fields {cap slew fanout} >> $file
    }
  }
}

# IDEAL CLOCKS
set before [gate_slacks]
set ends_before [end_latencies]
enable_paths $reports/4_place_gates.no_lead.rpt

# GATE LEAD
# A latency on a pin holds for every pin behind it too, so a latency on the
# gate's clock pin alone would move its flip-flops with it and leave the
# enable's slack as it was. A zero latency on the gate's output puts them
# back at the ideal arrival of every other flip-flop.
dict for {mode sdc} $timing_modes {
  set_mode $mode
  set_clock_latency [expr {-$gate_clock_lead}] $gate_clock_pins
  set_clock_latency 0.0 $gate_output_pins
}
set after [gate_slacks]
set ends_after [end_latencies]
enable_paths $reports/4_place_gates.lead.rpt

# CHECK OF THE LEAD
# Every check on a gate must be captured the lead earlier than before, and
# every other endpoint, the flip-flops behind the gates among them, at the
# same time as before. Every path must launch as before.
set tolerance 1e-13
set faults 0
set gate_ends 0
set other_ends 0
set is_gate [dict create]
foreach name $gate_names {
  dict set is_gate $name 1
}
set gate_arrivals [dict create]
set behind [dict create]
dict for {scene ends} $ends_after {
  dict for {key latencies} $ends {
    lassign $latencies cell source target
    set endpoint [lindex $key 0]
    if {![dict exists $ends_before $scene $key]} {
      puts "FAIL $scene $endpoint: no path before the lead"
      incr faults
      continue
    }
    lassign [dict get $ends_before $scene $key] - source_before target_before
    set shift 0.0
    if {[dict exists $is_gate $cell]} {
      set shift [expr {-$lead_seconds}]
      incr gate_ends
      if {[string match */GATE $endpoint]} {
        dict lappend gate_arrivals $cell [format "%s %.3f" $scene [expr {$target * 1e9}]]
      }
    } else {
      incr other_ends
    }
    if {[dict exists $gated_cells $cell]} {
      dict lappend behind [dict get $gated_cells $cell] [format %.3f [expr {$target * 1e9}]]
    }
    if {abs($target - $target_before - $shift) > $tolerance || abs($source - $source_before) > $tolerance} {
      incr faults
      if {$faults > 20} {
        continue
      }
      puts [format "FAIL %s %s: capture clock %.3f ns (%.3f before), launch clock %.3f ns (%.3f before)" \
        $scene $endpoint [expr {$target * 1e9}] [expr {$target_before * 1e9}] \
        [expr {$source * 1e9}] [expr {$source_before * 1e9}]]
    }
  }
}
foreach name $gate_names {
  if {![dict exists $gate_arrivals $name]} {
    puts "FAIL $name: no clocked path into its enable in any mode"
    incr faults
    continue
  }
  set seen [expr {[dict exists $behind $name] ? [dict get $behind $name] : {}}]
  puts [format "gate %s: clock at CLK %s ns, at the %d endpoints behind it %s ns" \
    $name [join [dict get $gate_arrivals $name] ", "] [llength $seen] [join [lsort -unique -real $seen] ", "]]
}
puts [format "lead check: %d gate checks captured %.3f ns earlier, %d other endpoints checked, %d faults" \
  $gate_ends $gate_clock_lead $other_ends $faults]
if {$gate_ends == 0 || $faults > 0} {
  error "the gate clock lead is not modelled as intended ($faults faults, $gate_ends gate checks)"
}

# GATE ENABLES
set width [tcl::mathfunc::max 4 {*}[lmap name $gate_names {string length $name}]]

proc table_line {name} {
  global after before scenes width
  set line [format "%-${width}s" $name]
  foreach scene $scenes {
    append line [format " %8s" [slack_text [dict get $after $name $scene clocked]]]
  }
  foreach slacks [list $after $before $after] kind {clocked clocked bound} {
    append line [format " %8s" [slack_text [worst_slack $slacks $name $kind]]]
  }
  return $line
}

set rows [lmap name $gate_names {list $name [worst_slack $after $name clocked]}]
set rows [lsort -real -index 1 [lsearch -all -inline -not -index 1 $rows {}]]
set header [format "%-${width}s %8s %8s %8s %8s %8s %8s" gate func shift bist worst "no lead" bound]
set table [open $reports/4_place_gates.enables.rpt w]
puts $table "Setup slack into each gate enable in ns at the slow corner, with a gate clock lead of $gate_clock_lead ns."
puts $table "The bound column is the worst path into the enable under set_max_delay, which the lead does not move."
puts $table ""
puts $table $header
foreach row $rows {
  puts $table [table_line [lindex $row 0]]
}
close $table
puts "Worst gate enables, setup slack in ns, slow corner, lead $gate_clock_lead ns"
puts $header
foreach row [lrange $rows 0 19] {
  puts [table_line [lindex $row 0]]
}

# WORST PATHS
set worst_before ""
foreach name $gate_names {
  set slack [worst_slack $before $name clocked]
  if {$slack ne "" && ($worst_before eq "" || $slack < $worst_before)} {
    set worst_before $slack
  }
}
set figures [open $flow_dir/4_place_gates.figures w]
puts $figures "gates [llength $gate_names]"
puts $figures "gate_clock_lead_ns $gate_clock_lead"
puts $figures "gate_enable_worst_ns [slack_text [lindex $rows 0 1]]"
puts $figures "gate_enable_worst_no_lead_ns [slack_text $worst_before]"
puts $figures "gate_enable_worst_gate [lindex $rows 0 0]"
foreach scene $scenes {
  set worst [sta::worst_slack_scene [get_scenes $scene] max]
  set total [sta::total_negative_slack_scene_cmd [get_scenes $scene] max]
  puts $figures "setup_worst_${scene}_ns [format %.3f [expr {$worst * 1e9}]]"
  puts $figures "setup_tns_${scene}_ns [format %.3f [expr {$total * 1e9}]]"
  report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {cap slew fanout} > $reports/4_place_gates.$scene.paths.rpt
}
close $figures
