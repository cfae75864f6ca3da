source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
file mkdir $reports

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FROM_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# BANDS
# Macros that overlap in height form a row, and a band runs across the core
# from the top of one row to the bottom of the next.
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_spans [list [$box yMin] [$box yMax]]
  }
}
set macro_rows {}
foreach span [lsort -integer -index 0 $macro_spans] {
  lassign $span bottom top
  if {[llength $macro_rows] > 0 && $bottom < [lindex $macro_rows end 1]} {
    lset macro_rows end 1 [expr {max([lindex $macro_rows end 1], $top)}]
  } else {
    lappend macro_rows [list $bottom $top]
  }
}
if {[llength $macro_rows] + 1 != [llength $spare_bands]} {
  error "[llength $macro_rows] macro rows do not give the bands $spare_bands"
}
set bands {}
set bottom [$core yMin]
foreach name $spare_bands row [concat $macro_rows [list [list [$core yMax] [$core yMax]]]] {
  lappend bands [list $name $bottom [lindex $row 0]]
  set bottom [lindex $row 1]
}

# CELLS BY BAND
set cells 0
set band_cells [dict create]
foreach band $bands {
  dict set band_cells [lindex $band 0] 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master isFiller]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach band $bands {
    lassign $band name y0 y1
    if {$y >= $y0 && $y < $y1} {
      dict incr band_cells $name
    }
  }
}
set in_bands [tcl::mathop::+ {*}[dict values $band_cells]]

# GROUP CONTENTS
# A tie cell drives at most spare_tie_fanout inputs, the kit's fanout limit.
# In the group each tie stands just before the inputs that it holds.
proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set group_cells {}
set group_width 0
set tie_number 0
dict for {level tie_cell} $spare_ties {
  set functions {}
  set inputs 0
  foreach entry $spare_group {
    lassign $entry function cell function_level
    if {$function_level ne $level} {
      continue
    }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "no cell $cell for spare $function"
    }
    lappend functions [list gate $function $master $level [signal_pins $master INPUT] {}]
    incr inputs [llength [lindex $functions end 4]]
  }
  set master [$db findMaster $tie_cell]
  for {set index 0} {$index * $spare_tie_fanout < $inputs} {incr index} {
    lappend group_cells [list tie tie$tie_number $master $level [signal_pins $master OUTPUT] $level$index]
    incr tie_number
  }
  lappend group_cells {*}$functions
}
if {[llength $group_cells] - $tie_number != [llength $spare_group]} {
  error "spare_group has a tie level that spare_ties lacks"
}
foreach entry $group_cells {
  incr group_width [[lindex $entry 2] getWidth]
}
set group_size [llength $group_cells]

# GROUPS BY BAND
# The share counts every spare cell, ties too. A band gets groups in
# proportion to its cells, and no fewer than spare_band_min.
set target [expr {max(1, round($spare_share * $cells / $group_size))}]
set band_groups [dict create]
foreach band $bands {
  set name [lindex $band 0]
  dict set band_groups $name [expr {max($spare_band_min, round(double($target) * [dict get $band_cells $name] / $in_bands))}]
}

# ROWS AND REGIONS
set site_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend site_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set region_boxes {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}

# Boxes of the cells that the legalizer leaves where they stand.
set firm_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match CORE* [[$inst getMaster] getType]]} {
    set box [$inst getBBox]
    lappend firm_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc firm_overlap {start row_y row_top} {
  global firm_boxes group_width
  foreach box $firm_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 < $row_top && $y1 > $row_y && $x0 < $start + $group_width && $x1 > $start} {
      return $box
    }
  }
  return {}
}

proc clear_of_firm {start row_y row_top row_x0 last pitch} {
  global group_width
  set box [firm_overlap $start $row_y $row_top]
  if {$box eq {}} {
    return $start
  }
  lassign $box x0 y0 x1 y1
  set right [expr {$row_x0 + (($x1 - $row_x0 + $pitch - 1) / $pitch) * $pitch}]
  set left [expr {$row_x0 + (($x0 - $group_width - $row_x0) / $pitch) * $pitch}]
  set candidates [list $right $left]
  if {$start - $left < $right - $start} {
    set candidates [list $left $right]
  }
  foreach candidate $candidates {
    if {$candidate >= $row_x0 && $candidate <= $last && [firm_overlap $candidate $row_y $row_top] eq {}} {
      return $candidate
    }
  }
  return ""
}

# A group takes the row nearest to its grid point that holds it. A group
# inside a placement region joins the region's group, since the legalizer
# moves cells of no region out of the region, and one across a region's edge
# is shifted clear of it.
proc group_site {x y bottom top} {
  global site_rows region_boxes group_width dbu
  set by_distance [lsort -integer -index 0 [lmap row $site_rows {list [expr {abs([lindex $row 0] - $y)}] {*}$row}]]
  foreach row $by_distance {
    lassign $row distance row_y row_top row_x0 row_x1 orient pitch
    set last [expr {$row_x0 + (($row_x1 - $row_x0 - $group_width) / $pitch) * $pitch}]
    if {$row_y < $bottom || $row_top > $top || $last < $row_x0} {
      continue
    }
    set start [expr {min(max($row_x0 + (($x - $group_width / 2 - $row_x0) / $pitch) * $pitch, $row_x0), $last)}]
    set group NULL
    foreach box $region_boxes {
      lassign $box x0 y0 x1 y1 region_group
      if {$row_top <= $y0 || $row_y >= $y1} {
        continue
      }
      if {$x >= $x0 && $x < $x1 && $row_y >= $y0 && $row_top <= $y1} {
        set low [expr {$row_x0 + (($x0 - $row_x0 + $pitch - 1) / $pitch) * $pitch}]
        set high [expr {$row_x0 + (($x1 - $group_width - $row_x0) / $pitch) * $pitch}]
        set start [expr {min(max($start, $low), $high)}]
        set group $region_group
      } elseif {$start < $x1 && $start + $group_width > $x0} {
        if {$x < ($x0 + $x1) / 2} {
          set start [expr {$row_x0 + (($x0 - $group_width - $row_x0) / $pitch) * $pitch}]
        } else {
          set start [expr {$row_x0 + (($x1 - $row_x0 + $pitch - 1) / $pitch) * $pitch}]
        }
      }
    }
    if {$start < $row_x0 || $start > $last} {
      continue
    }
    # The legalizer moves no FIRM cell, so a group that would cover one of
    # the reset tree's buffers, or another group, moves clear of it along
    # the row, to whichever side is nearer.
    set start [clear_of_firm $start $row_y $row_top $row_x0 $last $pitch]
    if {$start eq ""} {
      continue
    }
    return [list $start $row_y $orient $group]
  }
  error "no row holds a spare group near [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
}

# GRID AND CELLS
# A band's groups stand on lines of points spaced evenly over its width, and
# the lines evenly over its height, about as many as keep the spacing square.
# Spares are FIRM, so the legalizer moves the cells under them instead. They
# stay FIRM after this stage: with PLACED spares, the repair and legalization
# that the clock tree stage runs moved 42 of 608 in a trial, some to the next
# row, away from their groups. The ECO stage locks only PLACED cells and
# leaves FIRM ones as they are.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set spares {}
set spare_nets {}
set planned [dict create]
set width [expr {[$core xMax] - [$core xMin]}]
set report [open $reports/4_2_spares.rpt w]
puts $report "core cells $cells, $in_bands in bands, $target groups of $group_size cells aimed at"
foreach band $bands {
  lassign $band band_name bottom top
  set count [dict get $band_groups $band_name]
  set height [expr {$top - $bottom}]
  set lines [expr {min($count, max(1, round(sqrt(double($count) * $height / $width))))}]
  puts $report [format "band %s: %.2f to %.2f um, %d cells, %d groups on %d lines" $band_name \
    [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] [dict get $band_cells $band_name] $count $lines]
  set number 0
  for {set line 0} {$line < $lines} {incr line} {
    set points [expr {$count / $lines + ($line < $count % $lines ? 1 : 0)}]
    set y [expr {$bottom + round(($line + 0.5) * $height / $lines)}]
    for {set point 0} {$point < $points} {incr point} {
      set x [expr {[$core xMin] + round(($point + 0.5) * $width / $points)}]
      lassign [group_site $x $y $bottom $top] start row_y orient region_group
      set prefix spare_${band_name}_$number
      set tie_nets [dict create]
      array unset loads
      set x_at $start
      foreach entry $group_cells {
        lassign $entry kind name master level pins net_name
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        if {$kind eq "tie"} {
          set net [odb::dbNet_create $block ${prefix}_$net_name]
          [$inst findITerm [lindex $pins 0]] connect $net
          dict lappend tie_nets $level $net
          lappend spare_nets $net
        } else {
          foreach pin $pins {
            set load [incr loads($level)]
            [$inst findITerm $pin] connect [lindex [dict get $tie_nets $level] [expr {($load - 1) / $spare_tie_fanout}]]
          }
        }
        $inst setOrient $orient
        $inst setLocation $x_at $row_y
        $inst setPlacementStatus FIRM
        if {$region_group ne "NULL"} {
          $region_group addInst $inst
        }
        dict set planned [$inst getName] [list $x_at $row_y]
        incr x_at [$master getWidth]
        lappend spares $inst
      }
      lappend firm_boxes [list $start $row_y $x_at [expr {$row_y + [[lindex $group_cells 0 2] getHeight]}]]
      set where [expr {$region_group eq "NULL" ? "" : " in region [$region_group getName]"}]
      puts $report [format "  %s at %.2f %.2f um, %s%s, grid point %.2f %.2f um" $prefix [expr {double($start) / $dbu}] \
        [expr {double($row_y) / $dbu}] $orient $where [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr number
    }
  }
}

# LEGALIZE
detailed_placement
check_placement -verbose
foreach inst $spares {
  if {[$inst getLocation] ne [dict get $planned [$inst getName]]} {
    error "legalization moved spare [$inst getName]"
  }
}

set moved 0
set largest 0.0
set total 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
  if {$distance > 0} {
    incr moved
    set largest [expr {max($largest, $distance)}]
    set total [expr {$total + $distance}]
  }
}
puts $report [format "cells moved by legalization: %d, largest move %.2f um, mean %.2f um" $moved $largest \
  [expr {$moved > 0 ? $total / $moved : 0.0}]]
close $report

# SUPPLIES
global_connect

# DONT TOUCH
# Repair and the ECO stage leave marked cells and nets alone. The mark also
# refuses any new connection to them, so an ECO that takes a spare clears it
# on that cell and its nets first (unset_dont_touch).
foreach inst $spares {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $spare_nets {
  set_dont_touch [get_nets [$net getName]]
}

# FIGURES
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set figures [open $flow_dir/4_2_spares.figures w]
puts $figures "spare_groups [tcl::mathop::+ {*}[dict values $band_groups]]"
puts $figures "spare_cells [llength $spares]"
puts $figures "spare_area_um2 [format %.0f $spare_area]"
dict for {name count} $band_groups {
  puts $figures "spare_groups_$name $count"
}
puts $figures "core_cells [expr {$cells + [llength $spares]}]"
puts $figures "legalization_moves $moved"
puts $figures "legalization_largest_move_um [format %.2f $largest]"
close $figures

write_db $flow_dir/4_2_spares.odb
write_def $flow_dir/4_2_spares.def
