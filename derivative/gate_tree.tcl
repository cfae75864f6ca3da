# The clock tree through the clock gates, from a database with its tree, at
# one corner (GATE_CORNER: slow, typ or fast), with propagated clocks and
# the functional constraints:
# - for each gate its bank, the flip-flops and tree buffers below it, what it
#   drives itself, its clock lead and its enable's setup slack;
# - buffers above and below the gates;
# - insertion delay and skew of each clock over its flip-flops, gated ones
#   included;
# - the worst clock pin slew, and the worst below a gate.
# Wires come from the routed SPEF (GATE_SPEF) where one is given, else from
# the placement's estimates. The figures go to GATE_FIGURES, the table to
# GATE_REPORT.
source flow/settings.tcl

set corner $::env(GATE_CORNER)
switch -- $corner {
  slow {set libs $slow_libs}
  typ {set libs $typ_libs}
  fast {set libs $fast_libs}
  default {error "unknown corner $corner"}
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(FROM_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set extract_options {}
if {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""} {
  read_spef $::env(GATE_SPEF)
  set wires "routed SPEF $::env(GATE_SPEF)"
} else {
  if {[info exists ::env(PNR_ESTIMATE_HOOK)] && $::env(PNR_ESTIMATE_HOOK) ne ""} {
    source $::env(PNR_ESTIMATE_HOOK)
  } else {
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock -layers {Metal4 Metal5}
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  set wires "placement estimates"
}

set block [ord::get_db_block]
set gate_master $clock_gate_master

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Sinks below a clock net: flip-flop and macro clock pins, buffers passed,
# and gates met (which end the walk).
proc walk_clock {net} {
  set flops {}
  set buffers {}
  set gates {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq $::gate_master} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend gates $inst
        }
      } elseif {[$master isSequential] || [$master getType] eq "BLOCK"} {
        lappend flops $iterm
      } elseif {[is_buffer $inst]} {
        lappend buffers $inst
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [list $flops $buffers $gates]
}

# Wire capacitance of a net in fF: its total less its pins'.
proc wire_cap_ff {net} {
  set sta_net [get_nets [$net getName]]
  set total [get_property $sta_net capacitance]
  set pins 0.0
  foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    set lib_pin [get_lib_pins -quiet */$ref/[get_property $pin lib_pin_name]]
    if {[llength $lib_pin] != 1} {
      error "no single library pin for [get_full_name $pin] ($ref)"
    }
    set pins [expr {$pins + [get_property $lib_pin capacitance]}]
  }
  return [expr {($total - $pins) * 1000.0}]
}

# GATES
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "no $gate_master in $::env(FROM_DB)"
}

set report [open $::env(GATE_REPORT) w]
puts $report "Clock gates at the $corner corner, $wires, from $::env(FROM_DB)"
puts $report [format "%-58s %5s %5s %5s %6s %7s %7s %7s %8s" gate flops bufs direct wire_fF clk_ns lead_ns slew_ps enable_ns]
set below_gates [dict create]
set gated_flops 0
set lead_list {}
set enable_worst 1e9
set enable_worst_gate ""
set direct_worst 0
set wire_worst 0.0
set gate_slew_worst 0.0
set leads [dict create]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set name [$gate getName]
  set out [output_iterm $gate]
  set net [$out getNet]
  if {$net eq "NULL"} {
    error "gate $name drives nothing"
  }
  lassign [walk_clock $net] flops buffers inner
  if {[llength $inner] > 0} {
    error "gate $name drives another gate"
  }
  foreach buffer $buffers {
    dict set below_gates [$buffer getName] 1
  }
  incr gated_flops [llength $flops]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      incr direct
    }
  }
  set wire [wire_cap_ff $net]
  set clock_pin [get_pins $name/CLK]
  set gate_arrival [rise_arrival $clock_pin]
  set sum 0.0
  set slew 0.0
  foreach iterm $flops {
    set pin [pin_of $iterm]
    set sum [expr {$sum + [rise_arrival $pin]}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set lead [expr {([llength $flops] > 0 ? $sum / [llength $flops] : $gate_arrival) - $gate_arrival}]
  dict set leads $name $lead
  lappend lead_list $lead
  set enable [get_pins $name/GATE]
  set slack [get_property $enable slack_max]
  if {$slack < $enable_worst} {
    set enable_worst $slack
    set enable_worst_gate $name
  }
  set direct_worst [expr {max($direct_worst, $direct)}]
  set wire_worst [expr {max($wire_worst, $wire)}]
  set gate_slew_worst [expr {max($gate_slew_worst, $slew)}]
  puts $report [format "%-58s %5d %5d %5d %6.1f %7.3f %7.3f %7.1f %8.3f" $name [llength $flops] [llength $buffers] \
    $direct $wire $gate_arrival $lead [expr {$slew * 1e3}] $slack]
}

# BUFFERS ABOVE AND BELOW
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[is_buffer $inst]} {
    set out [output_iterm $inst]
    if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
      incr tree_buffers
    }
  }
}
set below [dict size $below_gates]
if {$tree_buffers == 0} {
  error "no clock tree in $::env(FROM_DB)"
}

# CLOCKS
# Insertion delay and skew over each clock's flip-flop clock pins, from the
# clock's source, rising edges at this corner.
puts $report ""
puts $report [format "%-14s %7s %9s %9s %8s" clock sinks min_ns max_ns skew_ps]
set figures [open $::env(GATE_FIGURES) w]
set slew_worst 0.0
set slew_worst_pin ""
foreach clock [all_clocks] {
  set clock_name [get_property $clock full_name]
  set low 1e9
  set high -1e9
  set count 0
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    if {![get_property $pin is_clock] || [get_property [get_cells -of_objects $pin] ref_name] eq $gate_master} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[lsearch -exact [lmap c $clocks {get_property $c full_name}] $clock_name] < 0} {
      continue
    }
    set arrival [rise_arrival $pin]
    if {$arrival < $low} {
      set low $arrival
      set low_pin [get_full_name $pin]
    }
    if {$arrival > $high} {
      set high $arrival
      set high_pin [get_full_name $pin]
    }
    incr count
  }
  if {$count == 0} {
    continue
  }
  puts $report [format "%-14s %7d %9.3f %9.3f %8.1f" $clock_name $count $low $high \
    [expr {($high - $low) * 1e3}]]
  puts $figures [format "insertion_min_%s_ns %.3f" $clock_name $low]
  puts $figures [format "insertion_max_%s_ns %.3f" $clock_name $high]
  puts $figures [format "skew_%s_ps %.1f" $clock_name [expr {($high - $low) * 1e3}]]
  puts $figures "earliest_${clock_name}_pin $low_pin"
  puts $figures "latest_${clock_name}_pin $high_pin"
}
foreach pin [get_pins -quiet -hierarchical */CLK] {
  if {![get_property $pin is_clock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_worst_pin [get_full_name $pin]
  }
}

set sorted [lsort -real $lead_list]
puts $figures "gates [llength $gates]"
puts $figures "gated_flops $gated_flops"
puts $figures "clock_tree_buffers $tree_buffers"
puts $figures "buffers_below_gates $below"
puts $figures "buffers_above_gates [expr {$tree_buffers - $below}]"
puts $figures [format "gate_lead_min_ns %.3f" [lindex $sorted 0]]
puts $figures [format "gate_lead_median_ns %.3f" [lindex $sorted [expr {[llength $sorted] / 2}]]]
puts $figures [format "gate_lead_max_ns %.3f" [lindex $sorted end]]
puts $figures [format "gate_enable_worst_ns %.3f" $enable_worst]
puts $figures "gate_enable_worst_gate $enable_worst_gate"
puts $figures "gate_direct_flops_max $direct_worst"
puts $figures [format "gate_wire_max_ff %.1f" $wire_worst]
puts $figures [format "gated_clock_pin_slew_max_ps %.1f" [expr {$gate_slew_worst * 1e3}]]
puts $figures [format "clock_pin_slew_max_ps %.1f" [expr {$slew_worst * 1e3}]]
puts $figures "clock_pin_slew_max_pin $slew_worst_pin"
close $figures
close $report
puts "gate tree: [llength $gates] gates over $gated_flops flip-flops, $below of $tree_buffers tree buffers below them"
