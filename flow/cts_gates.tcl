# Clock gates after the tree, sourced by flow/cts.tcl with the tree built,
# clocks propagated and wires estimated.
# - The kit's clock gate has one drive strength, about half a buf_2's, so a
#   gate may drive tree buffers, or at most cts_gate_max_flops flip-flops
#   within cts_gate_max_wire_ff of wire. The stage stops where a gate drives
#   more: the tree builder is then to be given another cluster bound.
# - A gate that the tree builder hung on a long trunk net takes that net's
#   slew at its clock pin. Where it passes eco_clock_slew at the slow corner,
#   a buffer goes in front of the gate's clock pin.
set gate_report [open $reports/5_cts.gates.rpt w]

proc gate_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Wire capacitance of a net in fF, at the slow corner: its total less its
# input pins'.
proc gate_wire_ff {net} {
  set sta_net [get_nets [$net getName]]
  set total [get_property $sta_net capacitance]
  set pins 0.0
  foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    set lib_pin [lindex [get_lib_pins -quiet */$ref/[get_property $pin lib_pin_name]] 0]
    if {$lib_pin eq ""} {
      error "no library pin for [get_full_name $pin] ($ref)"
    }
    set pins [expr {$pins + [get_property $lib_pin capacitance]}]
  }
  return [expr {($total - $pins) * 1000.0}]
}

set gate_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    lappend gate_insts $inst
  }
}
if {[llength $gate_insts] == 0} {
  error "cts_gate_checks is set, but the design has no $clock_gate_master"
}

# WHAT EACH GATE DRIVES
set over {}
foreach inst $gate_insts {
  set net [gate_output_net $inst]
  if {$net eq "NULL"} {
    error "clock gate [$inst getName] drives nothing"
  }
  set flops 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr flops
    } else {
      incr buffers
    }
  }
  set wire [gate_wire_ff $net]
  puts $gate_report [format "drive %s: %d flip-flops, %d other loads, %.1f fF of wire" [$inst getName] $flops $buffers $wire]
  if {$flops > $cts_gate_max_flops || ($flops > 0 && $wire > $cts_gate_max_wire_ff)} {
    lappend over [format "%s (%d flip-flops, %.1f fF)" [$inst getName] $flops $wire]
  }
}
if {[llength $over] > 0} {
  close $gate_report
  error "[llength $over] clock gates drive more than $cts_gate_max_flops flip-flops or $cts_gate_max_wire_ff fF:\
    [join [lrange $over 0 9] {, }]"
}

# CLOCK PINS ON SLOW NETS
set number 0
foreach inst $gate_insts {
  set name [$inst getName]
  set pin [get_pins $name/CLK]
  set slew [get_property $pin slew_max]
  if {$slew <= $eco_clock_slew} {
    continue
  }
  set box [$inst getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $cts_gate_clock_buffer -load_pins $pin -location $location \
    -buffer_name gate_clock_$number -net_name gate_clock_$number]
  set_dont_touch $buffer
  puts $gate_report [format "clock pin %s: %.3f ns, buffered by gate_clock_%d (%s)" $name $slew $number \
    $cts_gate_clock_buffer]
  incr number
}
puts $gate_report "gate clock buffers $number"
close $gate_report
puts "clock gates: [llength $gate_insts] checked, $number clock pins buffered"
if {$number > 0} {
  estimate_parasitics -placement
}
