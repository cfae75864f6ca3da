source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

source flow/scenes.tcl
source flow/figures.tcl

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

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffers, sinks with their depths and fanouts below a root net
proc walk_tree {net masters} {
  set buffers {}
  set sinks {}
  set fanouts {}
  set nets [list $net]
  set depth 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[dict exists $masters [[$inst getMaster] getName]]} {
          lappend buffers $inst
          lappend next [output_net $inst]
        } else {
          lappend sinks [list $iterm $depth]
        }
      }
      lappend fanouts $loads
    }
    set nets $next
    incr depth
  }
  return [dict create buffers $buffers sinks $sinks fanouts $fanouts]
}

# RESET ROOTS
# A reset synchronizer is a wrapper that holds a release register pair under
# u_sync and its bypass mux.
set roots [dict create]
set mux_cells [dict create]
foreach mux [get_cells -filter "ref_name =~ sg13g2_mux2_*" u_core/*/u_mux] {
  set wrapper [file dirname [get_full_name $mux]]
  if {[llength [get_cells -quiet $wrapper/u_sync/*]] == 0} {
    continue
  }
  regsub {^u_rst_(.*)_sync$} [file tail $wrapper] {\1} reset
  dict set roots $reset [sta::sta_to_db_inst $mux]
  dict set mux_cells $reset $mux
}
if {[dict size $roots] == 0} {
  error "no reset synchronizer found"
}
puts "reset roots: [dict keys $roots]"

# Root cells
dict for {reset mux} $roots {
  if {[[$mux getMaster] getName] ne $reset_root_cell} {
    puts "reset $reset: [[$mux getMaster] getName] back to $reset_root_cell"
    replace_cell [dict get $mux_cells $reset] $reset_root_cell
  }
}

# REPAIR BUFFERS
# Buffer cells of the kit
set buffer_masters [dict create]
foreach cell [get_lib_cells *] {
  if {[$cell is_buffer]} {
    dict set buffer_masters [get_name $cell] 1
  }
}

# remove_buffers without a name, or with names that match nothing, strips
# every buffer in the design, so each list is checked against the design
# before it is passed on.
set removed [dict create]
dict for {reset mux} $roots {
  set tree [walk_tree [output_net $mux] $buffer_masters]
  set names {}
  foreach inst [dict get $tree buffers] {
    if {[$inst isDoNotTouch]} {
      error "reset $reset: buffer [$inst getName] is dont_touch"
    }
    lappend names [$inst getName]
  }
  dict set removed $reset [llength $names]
  if {[llength $names] > 0} {
    if {[llength [get_cells -quiet $names]] != [llength $names]} {
      error "reset $reset: not every buffer of the reset net is found by name"
    }
    remove_buffers {*}$names
  }
  set net [output_net $mux]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != [llength [dict get $tree sinks]]} {
    error "reset $reset: [llength [dict get $tree sinks]] sinks, but $loads on [$net getName]"
  }
  puts "reset $reset: removed [llength $names] buffers, $loads sinks on [$net getName]"
}

# BANDS
# Macros that overlap in y form a row, and the bands are the strips between
# the rows. A sink beside a macro joins the nearer band, so the bands meet at
# the middle of each row.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_rows {}
foreach box [lsort -integer -index 1 $macro_boxes] {
  lassign $box x0 y0 x1 y1
  if {[llength $macro_rows] > 0 && $y0 < [lindex $macro_rows end 1]} {
    lassign [lindex $macro_rows end] low high
    lset macro_rows end [list $low [expr {max($high, $y1)}]]
  } else {
    lappend macro_rows [list $y0 $y1]
  }
}
# Band limits
set core [$block getCoreArea]
set band_limits {}
set band_edges {}
set low [$core yMin]
foreach row $macro_rows {
  lassign $row row_low row_high
  lappend band_limits [list $low $row_low]
  lappend band_edges [expr {($row_low + $row_high) / 2}]
  set low $row_high
}
lappend band_limits [list $low [$core yMax]]

proc band_of {y} {
  global band_edges
  set band 0
  foreach edge $band_edges {
    if {$y >= $edge} {
      incr band
    }
  }
  return $band
}

# TREE
# Groups of at most cluster_size points come from recursive bisection along
# the longer side, with the count of groups split in half at each cut.
proc bisect {points groups} {
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set low_groups [expr {$groups / 2}]
  set count [expr {([llength $points] * $low_groups + $groups - 1) / $groups}]
  concat [bisect [lrange $sorted 0 [expr {$count - 1}]] $low_groups] \
    [bisect [lrange $sorted $count end] [expr {$groups - $low_groups}]]
}

# A location off the rows, beside a macro or in a gap between two, moves to
# the nearest row. A location inside the region of another group moves a row
# past the nearer of the region's top and bottom edges. The placer keeps other
# cells out of a unit's region, so a buffer whose loads all lie in one region
# joins its group.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc free_location {x y group} {
  global block row_boxes row_height
  set nearest {}
  set distance -1
  foreach box $row_boxes {
    lassign $box x0 y0 x1 y1
    set inside_x [expr {min(max($x, $x0 + $row_height), $x1 - $row_height)}]
    set inside_y [expr {($y0 + $y1) / 2}]
    set away [expr {hypot($inside_x - $x, max(0, max($y0 - $y, $y - $y1)))}]
    if {$distance < 0 || $away < $distance} {
      set distance $away
      set nearest [list $inside_x [expr {$y >= $y0 && $y <= $y1 ? $y : $inside_y}]]
    }
  }
  lassign $nearest x y
  set own [expr {$group eq "NULL" ? "NULL" : [$group getRegion]}]
  foreach region [$block getRegions] {
    if {$region eq $own} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $row_height : [$box yMax] + $row_height}]
      }
    }
  }
  list $x $y
}

# One buffer for the loads, on the root net, returning its input's point
proc add_buffer {reset level x y loads root_net} {
  global db block reset_buffers tree_buffers tree_nets counters planned
  set number [expr {[dict exists $counters $reset,$level] ? [dict get $counters $reset,$level] : 0}]
  dict set counters $reset,$level [expr {$number + 1}]
  set name reset_tree_${reset}_${level}_$number
  set inst [odb::dbInst_create $block [$db findMaster [lindex $reset_buffers 0]] $name]
  set net [odb::dbNet_create $block reset_net_${reset}_${level}_$number]
  set groups [lsort -unique [lmap iterm $loads {[$iterm getInst] getGroup}]]
  set group [expr {[llength $groups] == 1 ? [lindex $groups 0] : "NULL"}]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  lassign [free_location $x $y $group] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set planned $inst [list $x $y]
  [$inst findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set input [$inst findITerm A]
  $input connect $root_net
  dict lappend tree_buffers $reset $inst
  dict lappend tree_nets $reset $net
  list $x $y $input
}

# One level of buffers at the group centroids
proc add_level {reset level points root_net} {
  global reset_cluster_size
  set groups [expr {([llength $points] + $reset_cluster_size - 1) / $reset_cluster_size}]
  set next {}
  foreach group [bisect $points $groups] {
    set x 0
    set y 0
    foreach point $group {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set count [llength $group]
    set loads [lmap point $group {lindex $point 2}]
    lappend next [add_buffer $reset $level [expr {$x / $count}] [expr {$y / $count}] $loads $root_net]
  }
  return $next
}

# Levels are counted from the sinks: level 1 drives them. Each band is built
# up to one root, and a band that needs fewer levels than the deepest gets a
# chain of single buffers on the way to the mux, so every sink of a reset
# sits at the same depth.
set tree_buffers [dict create]
set tree_nets [dict create]
set counters [dict create]
set planned [dict create]
set depths [dict create]
set band_sinks [dict create]
dict for {reset mux} $roots {
  set root_net [output_net $mux]
  set bands [dict create]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] x y
      dict update bands [band_of $y] groups {
        dict lappend groups [[$iterm getInst] getGroup] [list $x $y $iterm]
      }
    }
  }
  # Band trees
  set band_roots [dict create]
  set band_levels [dict create]
  foreach band [lsort -integer [dict keys $bands]] {
    # The sinks of a unit's region get leaf buffers of their own.
    set points {}
    set sinks 0
    foreach group_points [dict values [dict get $bands $band]] {
      incr sinks [llength $group_points]
      lappend points {*}[add_level $reset 1 $group_points $root_net]
    }
    dict set band_sinks $reset $band $sinks
    set level 1
    while {[llength $points] > 1} {
      incr level
      set points [add_level $reset $level $points $root_net]
    }
    dict set band_roots $band [lindex $points 0]
    dict set band_levels $band $level
  }
  set depth [tcl::mathfunc::max {*}[dict values $band_levels]]

  # Pads on the way to the mux
  lassign [center $mux] mux_x mux_y
  set points {}
  dict for {band point} $band_roots {
    set pads [expr {$depth - [dict get $band_levels $band]}]
    for {set pad 1} {$pad <= $pads} {incr pad} {
      lassign $point x y
      set share [expr {1.0 / ($pads - $pad + 2)}]
      set x [expr {round($x + ($mux_x - $x) * $share)}]
      set y [expr {round($y + ($mux_y - $y) * $share)}]
      set level [expr {[dict get $band_levels $band] + $pad}]
      set point [add_buffer $reset $level $x $y [list [lindex $point 2]] $root_net]
    }
    lappend points $point
  }
  # Top levels over many band roots
  while {[llength $points] > $reset_cluster_size} {
    incr depth
    set points [add_level $reset $depth $points $root_net]
  }
  dict set depths $reset $depth
  puts "reset $reset: [llength [dict get $tree_buffers $reset]] buffers, depth $depth"
}

# BUFFER SIZES
proc load_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
  }
  return $slew
}

# Upsizing to the slew aim, one size a round
proc size_tree {} {
  global tree_buffers reset_buffers reset_max_slew
  set resized 0
  for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -placement
    set changes {}
    foreach inst [concat {*}[dict values $tree_buffers]] {
      set size [lsearch $reset_buffers [[$inst getMaster] getName]]
      if {[load_slew [output_net $inst]] > $reset_max_slew && $size < [llength $reset_buffers] - 1} {
        lappend changes [$inst getName] [lindex $reset_buffers [expr {$size + 1}]]
      }
    }
    if {[llength $changes] == 0} {
      break
    }
    foreach {name cell} $changes {
      replace_cell $name $cell
    }
    incr resized [expr {[llength $changes] / 2}]
  }
  return $resized
}

puts "resized [size_tree] buffers"

# TOP BUFFERS
# The mux is a weak driver, and its wires to the band roots run over much of
# the core: they came to 0.5 to 1.0 ns of slew at the slow corner. Where they
# break the slew aim, a buffer beside the mux takes them over, one level
# above all the others.
set topped 0
dict for {reset mux} $roots {
  set net [output_net $mux]
  if {[load_slew $net] > $reset_max_slew} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    dict incr depths $reset
    lassign [center $mux] x y
    add_buffer $reset [dict get $depths $reset] $x $y $loads $net
    incr topped
  }
}
if {$topped > 0} {
  puts "top buffers for $topped resets, resized [size_tree] buffers"
}

# LEGALIZE
detailed_placement
puts "resized [size_tree] buffers after legalizing"
detailed_placement
check_placement -verbose
global_connect

# Repairs move cells that they may not change, by up to 250 um on this
# design, so the tree keeps its places as FIRM.
dict for {reset mux} $roots {
  $mux setPlacementStatus FIRM
  foreach inst [dict get $tree_buffers $reset] {
    $inst setPlacementStatus FIRM
  }
}

# DONT TOUCH
dict for {reset mux} $roots {
  set_dont_touch [dict get $mux_cells $reset]
  set_dont_touch [get_nets [[output_net $mux] getName]]
  foreach inst [dict get $tree_buffers $reset] {
    set_dont_touch [get_cells [$inst getName]]
  }
  foreach net [dict get $tree_nets $reset] {
    set_dont_touch [get_nets [$net getName]]
  }
}

# REPORTS
estimate_parasitics -placement
stage_reports 4_1_reset_tree

# Bands
set figures [open $flow_dir/4_1_reset_tree.figures a]
set report [open $reports/4_1_reset_tree.rpt w]
puts $report "Bands from south to north, in um:"
set band 0
foreach limits $band_limits {
  lassign $limits low high
  puts $report [format "  band %d  %8.2f to %8.2f" $band [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
  incr band
}
puts $report ""

# Trees
set scenes [lmap scene [get_scenes] {get_property $scene name}]
set tree_masters [dict create]
foreach cell $reset_buffers {
  dict set tree_masters $cell 1
}
set worst [dict create]
set counted 0
close [open $reports/4_1_reset_tree.tree_limits.rpt w]
dict for {reset mux} $roots {
  set tree [walk_tree [output_net $mux] $tree_masters]
  set sinks [dict get $tree sinks]
  set sink_depths [lsort -integer -unique [lmap sink $sinks {lindex $sink 1}]]
  set fanouts [dict get $tree fanouts]
  set registers {}
  set others {}
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend registers [sta::db_to_sta_pin $iterm]
    } else {
      lappend others [sta::db_to_sta_pin $iterm]
    }
  }

  # Latest arrival at the sinks, func mode at the slow corner. The arrival
  # of a path end counts from the launching edge, which lies a core cycle
  # later where the result beat clock captures; the arrival at the path's
  # last point counts from the first edge.
  set latest 0.0
  foreach end [find_timing_paths -scenes func_slow -to $registers -path_delay max \
      -group_path_count [llength $registers] -endpoint_path_count 1] {
    set latest [expr {max($latest, [get_property [lindex [get_property $end points] end] arrival])}]
  }
  foreach pin $others {
    foreach end [find_timing_paths -scenes func_slow -through $pin -path_delay max] {
      foreach point [get_property $end points] {
        if {[get_property $point pin] eq $pin} {
          set latest [expr {max($latest, [get_property $point arrival])}]
        }
      }
    }
  }

  # Slew, capacitance and fanout limits on the tree's nets
  foreach net [concat [list [output_net $mux]] [dict get $tree_nets $reset]] {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -net [get_nets [$net getName]] \
      >> $reports/4_1_reset_tree.tree_limits.rpt
  }
  set file [open $reports/4_1_reset_tree.tree_limits.rpt]
  set total [regexp -all {VIOLATED} [read $file]]
  close $file
  set violations [expr {$total - $counted}]
  set counted $total

  # Figures and report
  puts $figures "reset_${reset}_sinks [llength $sinks]"
  puts $figures "reset_${reset}_removed [dict get $removed $reset]"
  puts $figures "reset_${reset}_added [llength [dict get $tree_buffers $reset]]"
  puts $figures "reset_${reset}_depth [lindex $sink_depths end]"
  puts $figures "reset_${reset}_depth_spread [expr {[lindex $sink_depths end] - [lindex $sink_depths 0]}]"
  puts $figures "reset_${reset}_fanout_min [tcl::mathfunc::min {*}$fanouts]"
  puts $figures "reset_${reset}_fanout_max [tcl::mathfunc::max {*}$fanouts]"
  puts $figures "reset_${reset}_limit_violations $violations"
  puts $figures "reset_${reset}_latest_arrival_ns [format %.3f $latest]"

  set cells [dict create]
  set moved 0.0
  foreach inst [dict get $tree_buffers $reset] {
    dict incr cells [[$inst getMaster] getName]
    lassign [dict get $planned $inst] x y
    lassign [center $inst] placed_x placed_y
    set moved [expr {max($moved, hypot($placed_x - $x, $placed_y - $y) / $dbu)}]
  }
  set slew 0.0
  foreach pin [concat $registers $others] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set top_slew [load_slew [output_net $mux]]
  puts $report "Reset $reset, root [get_full_name [dict get $mux_cells $reset]] ([[$mux getMaster] getName]), net [[output_net $mux] getName]"
  puts $report "  sinks [llength $sinks] ([llength $registers] reset pins), by band: [dict get $band_sinks $reset]"
  puts $report "  buffers removed [dict get $removed $reset], added [llength [dict get $tree_buffers $reset]]: $cells"
  puts $report "  sink depth [join $sink_depths {, }], fanout [tcl::mathfunc::min {*}$fanouts] to [tcl::mathfunc::max {*}$fanouts]"
  puts $report "  limit violations on the tree's nets $violations"
  puts $report [format "  largest slew %.3f ns at the sinks, %.3f ns on the mux net" $slew $top_slew]
  puts $report [format "  largest move in legalizing %.1f um" $moved]
  puts $report [format "  latest arrival %.3f ns (func_slow)" $latest]

  # Recovery and removal by scene
  foreach scene $scenes {
    foreach {check delay} {recovery max removal min} {
      set ends [find_timing_paths -scenes $scene -to $registers -path_delay $delay \
        -group_path_count [llength $registers] -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        puts $report [format "  %-10s %-8s not timed" $scene $check]
        continue
      }
      set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
      puts $report [format "  %-10s %-8s worst %7.3f ns at %d of %d pins" $scene $check $slack [llength $ends] [llength $registers]]
      if {![dict exists $worst $check,$scene] || $slack < [dict get $worst $check,$scene]} {
        dict set worst $check,$scene $slack
      }
    }
  }
  puts $report ""
}

# Worst recovery and removal by scene
foreach check {recovery removal} {
  set overall {}
  foreach scene $scenes {
    if {[dict exists $worst $check,$scene]} {
      set slack [dict get $worst $check,$scene]
      puts $figures "reset_${check}_worst_${scene}_ns [format %.3f $slack]"
      lappend overall $slack
    } else {
      puts $figures "reset_${check}_timed_${scene} 0"
    }
  }
  puts $figures "reset_${check}_worst_ns [format %.3f [tcl::mathfunc::min {*}$overall]]"
}
close $figures
close $report

close [open $reports/4_1_reset_tree.async.rpt w]
foreach scene $scenes {
  report_checks -scenes $scene -path_group asynchronous -path_delay min_max -format full \
    >> $reports/4_1_reset_tree.async.rpt
}

write_db $flow_dir/4_1_reset_tree.odb
write_def $flow_dir/4_1_reset_tree.def
