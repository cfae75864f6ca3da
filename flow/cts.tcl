source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

source flow/scenes.tcl
source flow/figures.tcl
source flow/repair.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc register_clock_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]
        && [[$iterm getMTerm] getName] eq "CLK"} {
      incr count
    }
  }
  return $count
}

# LOCAL ROOTS
# Each test clock mux roots the tree of its own domain (link, ring, result
# beats), so it goes to the middle of the registers that it clocks. In test
# mode the core tree reaches it on A1 and balances the branch behind it.
foreach inst [$block getInsts] {
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL" || [register_clock_loads $net] == 0} {
    continue
  }
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
  }
  $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
  puts "local root [$inst getName] with $loads loads"
}

# MACRO NODES
# A macro's read leaves 0.6 ns for wire, skew and clock derate. Each macro's
# clock pins and its read registers hang on one buffer at the clock pins, so
# launch and capture share the tree down to that buffer and the derate works
# only on the short local tree below it. Read registers are found through the
# buffers and inverter pairs that placement put behind the data outputs.
set node 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$macro getName]
  set loads [get_pins -of_objects [get_cells $name] -filter "is_clock==1"]
  set clock_pin [$macro findITerm [get_property [lindex $loads 0] name]]
  set registers 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set hop 0} {$hop < $read_register_hops && $net ne "NULL"} {incr hop} {
      set next NULL
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $macro || ![$load isInputSignal]} {
          continue
        }
        if {[[$inst getMaster] isSequential]} {
          lappend loads [get_pins [$inst getName]/CLK]
          incr registers
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          set next [output_net $inst]
        }
      }
      set net $next
    }
  }

  # The node sits in the channel just off the clock pins.
  set pin_box [$clock_pin getBBox]
  set outline [$macro getBBox]
  if {[$pin_box yMin] == [$outline yMin]} {
    set y [expr {[$outline yMin] - round(($macro_halo_y + 5.0) * $dbu)}]
  } else {
    set y [expr {[$outline yMax] + round($macro_halo_y * $dbu)}]
  }
  set location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double($y) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $macro_node_buffer -load_pins $loads -location $location \
    -buffer_name macro_clock_node_$node -net_name macro_clock_$node]
  set_dont_touch $buffer
  puts "macro node $node: $name, [expr {[llength $loads] - $registers}] clock pins, $registers read registers"
  incr node
}

detailed_placement

# CLOCK TREES
# The tree builder follows every clock through the test clock muxes and the
# clock gates, so one call builds the core tree and the local trees behind
# the muxes, and balances them for test mode. The router's hook adds its own
# slew and skew aims.
set cts_options {}
if {$cts_cluster_diameter ne ""} {
  lappend cts_options -sink_clustering_max_diameter $cts_cluster_diameter
}
if {[info exists ::env(PNR_CTS_HOOK)] && $::env(PNR_CTS_HOOK) ne ""} {
  source $::env(PNR_CTS_HOOK)
}
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size {*}$cts_options

# LEAVES TO THEIR SINKS
# A leaf buffer that the tree builder put over a macro is legalized to the
# nearest free row, which can lie across the macro from its sinks. A level
# can move each leaf that stands further than cts_leaf_max_distance from
# the centre of its sinks to that centre.
if {$cts_leaf_max_distance > 0} {
  set leaves_moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set x 0.0
    set y 0.0
    set sinks 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clkbuf_* [$load getName]]} {
        set leaf 0
        break
      }
      set box [$load getBBox]
      if {[[$load getMaster] getType] eq "BLOCK"} {
        set box [$iterm getBBox]
      }
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr sinks
    }
    if {!$leaf || $sinks == 0} {
      continue
    }
    set x [expr {$x / $sinks}]
    set y [expr {$y / $sinks}]
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
    if {$distance > $cts_leaf_max_distance} {
      $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] \
        [expr {round($y - [[$inst getMaster] getHeight] / 2.0)}]
      incr leaves_moved
    }
  }
  detailed_placement
  puts "clock leaves moved to their sinks: $leaves_moved"
}

# Port budgets follow the tree, so the constraints are read again with
# propagated clocks.
set ::clock_tree_built 1
dict for {mode sdc} $timing_modes {
  read_sdc -mode $mode $sdc
}

estimate_parasitics -placement

# CLOCK GATES
# A level with clock gates on its register banks checks what each gate
# drives and buffers the clock pins of gates that hang on slow tree nets.
if {$cts_gate_checks} {
  source flow/cts_gates.tcl
}

# A level can repair in a session of its own (flow/cts_repair.tcl), on the
# tree's database written here, since this session's wire estimates still
# hold what the router chose on the placement before the tree.
set repair_session [expr {[info exists ::env(CTS_REPAIR_SESSION)] && $::env(CTS_REPAIR_SESSION) ne ""}]
if {$cts_repair_session != $repair_session} {
  error "cts_repair_session and CTS_REPAIR_SESSION must be set together"
}
if {$cts_repair_session} {
  detailed_placement
  check_placement -verbose
  write_db $flow_dir/5_0_tree.odb
} else {
  report_clock_latency > $reports/5_cts.latency_before_repair.rpt

  # REPAIR
  repair_scenes -placement

  # LEGALIZE
  detailed_placement
  check_placement -verbose

  # REPORTS
  estimate_parasitics -placement
  stage_reports 5_cts

  write_db $flow_dir/5_cts.odb
  write_def $flow_dir/5_cts.def
}
