# Setup and hold repair over every scene. Pins are kept and no logic is
# rebuilt, so the netlist stays close to synthesis for the equivalence check.
proc repair_scenes {parasitics} {
  global setup_margin hold_margin repair_design_options
  repair_design {*}$repair_design_options
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning
  mend_hold_ends $parasitics
}

# Hold repair leaves an end that it cannot reach by buffering its net, such
# as a scan input on the result clock divider, which is also a clock net. A
# delay cell right at such an end pin mends it where setup has room.
proc mend_hold_ends {parasitics} {
  global hold_delay_cell hold_setup_room
  set round 0
  while {$round < 3} {
    set pins [dict create]
    foreach end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      if {[get_property $pin is_port] || [get_property $pin slack_max] < $hold_setup_room} {
        continue
      }
      dict set pins [get_full_name $pin] $pin
    }
    if {[dict size $pins] == 0} {
      break
    }
    dict for {name pin} $pins {
      insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin -buffer_name hold_end -net_name hold_end
      puts "hold end $name: $hold_delay_cell"
    }
    estimate_parasitics $parasitics
    incr round
  }
}
