# Write bus of each leaf queue of link_capture on a routed layout: the nets
# from the queue's push data to the D pins of its slot flip-flops, through
# the buffers that repair put between them. For each queue: its slot
# flip-flops and their centre, the bus's nets, drivers and routed wire
# length, and the power of the bus's drivers (switching of the bus nets and
# the drivers' own) at the typical corner on the workload's activity, beside
# that of the slot flip-flops. FROM_DB the routed database, SPEF its
# parasitics, ACTIVITY the per-pin SAIF of the workload on its netlist,
# QUEUE_REPORT the table.
source flow/settings.tcl

foreach lib $typ_libs {
  read_liberty $lib
}
read_db $::env(FROM_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set scope pgtrv_tb/dut
if {[info exists ::env(ACTIVITY_SCOPE)] && $::env(ACTIVITY_SCOPE) ne ""} {
  set scope $::env(ACTIVITY_SCOPE)
}
read_saif -scope $scope $::env(ACTIVITY)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum of the total power column of report_power -instances over a list.
proc instances_power {names} {
  if {[llength $names] == 0} {
    return 0.0
  }
  set file [file join [file dirname $::env(QUEUE_REPORT)] queue_bus_power.tmp]
  report_power -instances [get_cells $names] -digits 8 > $file
  set total 0.0
  set rows 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 5 && [lsearch -exact $names [lindex $fields 4]] >= 0} {
      set total [expr {$total + [lindex $fields 3]}]
      incr rows
    }
  }
  close $handle
  file delete $file
  if {$rows != [llength $names]} {
    error "report_power gave $rows rows for [llength $names] instances"
  }
  return $total
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# QUEUES
set queues [dict create]
foreach inst [$block getInsts] {
  # The database keeps the names' escapes.
  if {[regexp {^u_core/u_link_capture/g_queue\[(\d+)\]\.slot\[\d+\]} [string map {\\ {}} [$inst getName]] - queue]} {
    dict lappend queues $queue $inst
  }
}
if {[dict size $queues] == 0} {
  error "no slot flip-flops in $::env(FROM_DB)"
}

set report [open $::env(QUEUE_REPORT) w]
puts $report "Leaf queue write buses at the typical corner, from $::env(FROM_DB) with $::env(SPEF)"
puts $report [format "%-6s %6s %8s %8s %6s %8s %10s %10s %10s" queue flops x_um y_um nets drivers wire_um bus_mW slots_mW]
set all_wire 0.0
set all_power 0.0
foreach queue [lsort -integer [dict keys $queues]] {
  set flops [dict get $queues $queue]
  set x 0.0
  set y 0.0
  set nets [dict create]
  set drivers [dict create]
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set net [[$flop findITerm D] getNet]
    # Back from the D pin through the repair's buffers to the push data's
    # own driver, whose net is the first of the bus.
    while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      dict set drivers [$inst getName] 1
      if {![is_buffer $inst]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  set wire 0.0
  dict for {name net} $nets {
    set route [$net getWire]
    if {$route eq "NULL"} {
      error "bus net $name of queue $queue has no routed wire"
    }
    set wire [expr {$wire + double([$route getLength]) / $dbu}]
  }
  set bus_power [instances_power [dict keys $drivers]]
  set slot_power [instances_power [lmap flop $flops {$flop getName}]]
  set count [llength $flops]
  puts $report [format "%-6s %6d %8.1f %8.1f %6d %8d %10.1f %10.4f %10.4f" $queue $count [expr {$x / $count}] \
    [expr {$y / $count}] [dict size $nets] [dict size $drivers] $wire [expr {$bus_power * 1e3}] [expr {$slot_power * 1e3}]]
  set all_wire [expr {$all_wire + $wire}]
  set all_power [expr {$all_power + $bus_power}]
}
puts $report [format "all queues: %.1f um of bus wire, %.4f mW" $all_wire [expr {$all_power * 1e3}]]
close $report
puts [format "queue buses: %.1f um of wire, %.4f mW" $all_wire [expr {$all_power * 1e3}]]
