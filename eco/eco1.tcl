# ECO 1 of release 1.1 on the routed release 1.0 database.
#
# ECO_PATCH (from eco/eco1_cones.py) names the cells to add, the new
# registers and every pin to connect. Existing cells keep their places: the
# new ones are legalized with every other cell locked, scan flip-flops join
# one chain, the dead gates of the old cones go, and only nets whose pins
# changed are routed again.
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

set ::clock_tree_built 1
source flow/scenes.tcl
source flow/figures.tcl
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set max_fanout 8
set eco_log [open $reports/9_eco1.log w]
proc note {text} {
  global eco_log
  puts $eco_log $text
  puts "eco1: $text"
}

proc slack_figures {when} {
  set lines {}
  foreach scene [get_scenes] {
    set name [get_property $scene name]
    lappend lines "${when}_setup_${name}_ns [format %.3f [expr {[sta::worst_slack_scene $scene max] * 1e9}]]"
    lappend lines "${when}_hold_${name}_ns [format %.3f [expr {[sta::worst_slack_scene $scene min] * 1e9}]]"
  }
  return $lines
}

# BEFORE
extract_routed $flow_dir/9_eco1.before.spef
set figure_lines [slack_figures before]
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# Nets whose pins change are routed again.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Names as the chain description writes them, without the escapes of odb.
proc plain_name {inst} {
  return [string map {"\\" ""} [$inst getName]]
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
      incr count
    }
  }
  return $count
}

# ANCHOR
# The changed registers stand together in ring_regs; new cells start at
# their centre and move to their own pins below.
set xs {}
set ys {}
foreach entry $eco_pins {
  lassign $entry name pin ref
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $xs] == 0} {
  error "no changed register of the patch is in the database"
}
set anchor [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
note "anchor [expr {[lindex $anchor 0] / double($dbu)}] [expr {[lindex $anchor 1] / double($dbu)}] um"

# NEW CELLS
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set created {}
proc place_at_anchor {inst} {
  global anchor
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
}
foreach entry $eco_registers {
  lassign $entry name cell
  if {![dict exists $scan_twin $cell]} {
    error "new register $name is a $cell, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $cell]] $name]
  place_at_anchor $inst
  lappend created $inst
}
foreach entry $eco_cells {
  lassign $entry name cell source
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "no master $cell for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  place_at_anchor $inst
  lappend created $inst
}
note "[llength $eco_registers] registers and [llength $eco_cells] gates created"

# CONNECTIONS
set tie_nets [dict create]
proc tie_net {value} {
  global tie_nets block db
  if {![dict exists $tie_nets $value]} {
    set cell [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$value ? "L_HI" : "L_LO"}]
    set inst [odb::dbInst_create $block [$db findMaster $cell] eco1_tie_$value]
    place_at_anchor $inst
    lappend ::created $inst
    set net [odb::dbNet_create $block eco1_const_$value]
    [$inst findITerm $pin] connect $net
    dict set tie_nets $value $net
  }
  return [dict get $tie_nets $value]
}

# The nearest sink of the same signal whose net has room for one more load.
# With spill set, a data net that is full is taken too, and repair buffers it.
proc nearest_sink_net {sinks pin_name {spill 0}} {
  global block anchor max_fanout
  set best NULL
  set best_distance 0
  set seen [dict create]
  foreach sink $sinks {
    lassign $sink name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
    if {[loads $net] >= $max_fanout} {
      if {!$spill} {
        continue
      }
      incr distance 1000000000
    }
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no sink net with room for $pin_name"
  }
  return $best
}

proc resolve {ref pin_name} {
  global block
  set kind [lindex $ref 0]
  switch $kind {
    net {
      set name [lindex $ref 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    existing {
      set name [lindex $ref 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {/ \\/ [ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL"} {
        error "net $name of $pin_name is not in the database"
      }
      return $net
    }
    sink {
      return [nearest_sink_net [lindex $ref 1] $pin_name]
    }
    const {
      return [tie_net [lindex $ref 1]]
    }
  }
  error "unknown reference $ref for $pin_name"
}

set freed {}
set reconnected 0
foreach entry $eco_pins {
  lassign $entry name pin ref
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name of the patch is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  set net [resolve $ref $name/$pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      continue
    }
    $iterm disconnect
    lappend freed $old
    touch $old
    incr reconnected
  }
  $iterm connect $net
  touch $net
}
note "$reconnected existing pins connected anew"

# SCAN
# A new register takes its test enable from the nearest flop with room on
# that net, and the new registers join one chain after the flop nearest to
# them, among the chains that stay within 5% of the shortest.
set chain_lines {}
set chain_file [open $::env(SCAN_CHAINS_IN)]
foreach line [split [read $chain_file] \n] {
  lappend chain_lines $line
}
close $chain_file
set chains [dict create]
foreach line $chain_lines {
  if {[regexp {^(\d+) (\d+) (\S+) } $line -> chain position name]} {
    dict lappend chains $chain $name
  }
}
set lengths {}
dict for {chain names} $chains {
  lappend lengths [llength $names]
}
set limit [expr {1.05 * [tcl::mathfunc::min {*}$lengths] - [llength $eco_registers]}]
set shortest ""
set best -1
set best_distance 0
dict for {chain names} $chains {
  if {[llength $names] > $limit} {
    continue
  }
  for {set k 0} {$k < [llength $names] - 1} {incr k} {
    set inst [$block findInst [lindex $names $k]]
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
    if {$best < 0 || $distance < $best_distance} {
      set shortest $chain
      set best $k
      set best_distance $distance
    }
  }
}
if {$best < 0} {
  error "no chain can take [llength $eco_registers] more flip-flops within 5% of the shortest"
}
set members [dict get $chains $shortest]
set after [$block findInst [lindex $members $best]]
set next [$block findInst [lindex $members [expr {$best + 1}]]]
set scan_sinks {}
foreach name [lrange $members [expr {max(0, $best - 40)}] [expr {$best + 40}]] {
  lappend scan_sinks [list $name SCE]
}
set next_scd [$next findITerm SCD]
set shift_net [$next_scd getNet]
foreach entry $eco_registers {
  set inst [$block findInst [lindex $entry 0]]
  set sce_net [nearest_sink_net $scan_sinks [$inst getName]/SCE 1]
  [$inst findITerm SCE] connect $sce_net
  touch $sce_net
  [$inst findITerm SCD] connect $shift_net
  set shift_net [[$inst findITerm Q] getNet]
  touch $shift_net
}
touch [$next_scd getNet]
$next_scd disconnect
$next_scd connect $shift_net
note "chain $shortest: new registers after [plain_name $after], before [plain_name $next]"

# SWEEP
# Gates whose outputs no longer reach a load go, with the antenna diodes on
# their nets, back to the first gate that still has another load.
set removed 0
set removed_names {}
set work $freed
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[catch {$net getName}]} {
    continue
  }
  if {[loads $net] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      lappend diodes [$iterm getInst]
    }
  }
  foreach diode $diodes {
    lappend removed_names [$diode getName]
    odb::dbInst_destroy $diode
    incr removed
  }
  foreach driver $drivers {
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [regexp {^sg13g2_(s?df|dl|slgcp|lgcp)} [$master getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend work $input
        touch $input
      }
    }
    lappend removed_names [$driver getName]
    odb::dbInst_destroy $driver
    incr removed
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
note "$removed dead cells removed"
set removed_file [open $flow_dir/9_eco1.removed w]
puts $removed_file [join [lsort $removed_names] \n]
close $removed_file
global_connect

# PLACE
# A new cell starts at the centre of what it connects to: the other new
# cells and changed registers on its new nets, and the driver of each
# existing net, whose other loads may lie across the die. The new cells are
# then legalized with every other cell locked.
set endpoints {}
foreach entry $eco_pins {
  set inst [$block findInst [lindex $entry 0]]
  if {[lsearch -exact $endpoints $inst] < 0} {
    lappend endpoints $inst
  }
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $created {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set peers {}
      set driver [driver_of $net]
      if {$driver ne "NULL" && $driver ne $inst && [lsearch -exact $created $driver] < 0} {
        lappend peers $driver
        # A new register sits by the clock buffer of its leaf, which keeps
        # the leaf's wire and clock slew short.
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend peers $driver $driver $driver
        }
      } else {
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer ne $inst && ([lsearch -exact $created $peer] >= 0 || [lsearch -exact $endpoints $peer] >= 0)} {
            lappend peers $peer
          }
        }
      }
      foreach peer $peers {
        lassign [center $peer] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    }
  }
}

proc legalize_new {} {
  global block before
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new

# REPAIR AND ROUTE
# Limits and setup on every scene; hold only where a scene fails, so that
# release cells near the hold margin stay as they are. Every net on a new,
# resized or moved cell, and every net whose pins changed, is routed again.
proc scenes_fail {delay} {
  foreach scene [get_scenes] {
    if {[sta::worst_slack_scene $scene $delay] < 0.0} {
      return 1
    }
  }
  return 0
}

proc open_limits {} {
  global reports
  report_check_types -max_slew -max_capacitance -violators > $reports/9_eco1.limits.rpt
  set report [open $reports/9_eco1.limits.rpt]
  set count 0
  foreach line [split [read $report] \n] {
    if {[string match *VIOLATED* $line] && ![string match u_pad_*/pad* [string trim $line]]} {
      incr count
    }
  }
  close $report
  return $count
}

# Cells of the release keep their sizes and places, locked through repair
# as well, since repair legalizes the cells it adds, and nets that the ECO
# did not touch keep their buffering. Repair buffers and sizes the new logic and the touched nets
# only, with a margin on slew and capacitance for the sign-off extraction.
# The setup margin is wider than the flow's: the sign-off reads the slow
# corner with maximum RC, and the first ECO layout's read-data paths came out
# 0.37 ns worse there than by the stage's extraction.
set eco_setup_margin 0.5

proc repair_new {} {
  global eco_setup_margin block before touched
  set held {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]
        && ![string match eco1_* [$net getName]]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
  if {[scenes_fail min]} {
    repair_timing -hold -hold_margin 0.0 -skip_pin_swap -skip_gate_cloning
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  legalize_new
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc route_touched {round} {
  global block before touched reports route_bottom_layer route_top_layer antenna_diode antenna_margin
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  set count 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  note "round $round: [dict size $touched] nets touched, $count wires taken up"
  global_route -end_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $reports/9_eco1.drc.rpt -verbose 1
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
}

repair_new
route_touched 1

# A second round on the routed and extracted layout mends what the
# estimates missed.
extract_routed $flow_dir/9_eco1.round1.spef
set limits [open_limits]
note "round 1: setup fails [scenes_fail max], hold fails [scenes_fail min], $limits slew and capacitance pins"
if {[scenes_fail max] || [scenes_fail min] || $limits > 0} {
  remove_fillers
  global_route -start_incremental
  repair_new
  route_touched 2
  extract_routed $flow_dir/9_eco1.round2.spef
  note "round 2: setup fails [scenes_fail max], hold fails [scenes_fail min], [open_limits] slew and capacitance pins"
}

# FIGURES OF THE EDIT
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set rerouted [dict size $touched]
note "cells added $added, resized $resized, moved $moved, removed $removed; nets routed again $rerouted"

set violations 0
if {[file exists $reports/9_eco1.drc.rpt]} {
  set report [open $reports/9_eco1.drc.rpt]
  set violations [regexp -all {violation type:} [read $report]]
  close $report
}

# SCAN CHAIN DESCRIPTION
# The chains of the release with the new registers in place.
set out [open $flow_dir/scan_chains.txt w]
set position 0
set inserted 0
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (.*) length (\d+)$} $line -> chain middle length]} {
    if {$chain eq $shortest} {
      set line "chain $chain $middle length [expr {$length + [llength $eco_registers]}]"
    }
    puts $out $line
    continue
  }
  if {![regexp {^(\d+) (\d+) (\S+) (.*)$} $line -> chain index name rest]} {
    if {$line ne ""} {
      puts $out $line
    }
    continue
  }
  if {$chain ne $shortest} {
    puts $out $line
    continue
  }
  puts $out "$chain [expr {$index + $inserted}] $name $rest"
  if {$name eq [plain_name $after]} {
    foreach entry $eco_registers {
      incr inserted
      set inst [$block findInst [lindex $entry 0]]
      lassign [center $inst] x y
      puts $out [format "%s %d %s %.2f %.2f clk -" $chain [expr {$index + $inserted}] [plain_name $inst] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
close $out

write_db $flow_dir/9_eco1.odb
write_def $flow_dir/9_eco1.def

# AFTER
extract_routed $flow_dir/9_eco1.spef
set antennas [check_antennas -report_file $reports/9_eco1.antenna.rpt]
lappend figure_lines {*}[slack_figures after]
stage_reports 9_eco1
set figures [open $flow_dir/9_eco1.figures a]
puts $figures "eco_cells_added $added"
puts $figures "eco_cells_resized $resized"
puts $figures "eco_cells_moved $moved"
puts $figures "eco_cells_removed $removed"
puts $figures "eco_nets_rerouted $rerouted"
puts $figures "route_violations $violations"
puts $figures "antenna_violations $antennas"
foreach line $figure_lines {
  puts $figures $line
}
close $figures
close $eco_log
