source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $pad_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers

# RUDY
# The estimate spreads each net's wire over its bounding box and compares
# it with the track supply of the routing layers. It needs no route, but
# the heat map is only filled in a session started with -gui.
gui::set_heatmap RUDY rebuild
gui::dump_heatmap RUDY $::env(RUDY_CSV)

# FIGURES
# Only bins inside the core count, since the pad ring holds no signal wires.
# Bins over a macro are kept apart, because the macros leave only Metal5 to
# cross them and so reach high figures without any crowding of cells.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {box} {
  global dbu
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_boxes [microns [$inst getBBox]]
  }
}

# BANDS
# The macro rows divide the cell rows into bands, named from the south when
# there are four rows.
set row_spans [dict create]
foreach box $macro_boxes {
  lassign $box mx0 my0 mx1 my1
  dict set row_spans $my0 [expr {max($my1, [dict exists $row_spans $my0] ? [dict get $row_spans $my0] : $my1)}]
}
set row_bottoms [lsort -real [dict keys $row_spans]]
if {[llength $row_bottoms] == 4} {
  set band_names {south_band channel_s middle_band channel_n north_band}
} else {
  set band_names {}
  for {set index 0} {$index <= [llength $row_bottoms]} {incr index} {
    lappend band_names band_$index
  }
}
proc band_of {y} {
  global row_bottoms row_spans band_names
  set index 0
  foreach bottom $row_bottoms {
    if {$y < $bottom} {
      return [lindex $band_names $index]
    }
    if {$y <= [dict get $row_spans $bottom]} {
      return beside_rows
    }
    incr index
  }
  return [lindex $band_names end]
}
set band_values [dict create]

set rows {}
set macros {}
set handle [open $::env(RUDY_CSV)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  if {$x0 < $core_x0 || $x1 > $core_x1 || $y0 < $core_y0 || $y1 > $core_y1} {
    continue
  }
  set over_macro 0
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
      set over_macro 1
      break
    }
  }
  if {$over_macro} {
    lappend macros $value
  } else {
    lappend rows $value
    dict lappend band_values [band_of [expr {($y0 + $y1) / 2.0}]] $value
  }
}
close $handle
if {[llength $rows] == 0 || [llength $macros] == 0} {
  error "no RUDY bins inside the core in $::env(RUDY_CSV)"
}

set figures [open $::env(RUDY_FIGURES) w]
foreach {label values} [list rows $rows macros $macros] {
  set values [lsort -real $values]
  set bins [llength $values]
  set over_80 0
  set over_100 0
  foreach value $values {
    if {$value > 80.0} {
      incr over_80
    }
    if {$value > 100.0} {
      incr over_100
    }
  }
  puts $figures "rudy_${label}_bins $bins"
  puts $figures "rudy_${label}_mean_pct [format %.1f [expr {[tcl::mathop::+ {*}$values] / $bins}]]"
  puts $figures "rudy_${label}_p99_pct [format %.1f [lindex $values [expr {int(0.99 * ($bins - 1))}]]]"
  puts $figures "rudy_${label}_max_pct [format %.1f [lindex $values end]]"
  puts $figures "rudy_${label}_bins_over_80 $over_80"
  puts $figures "rudy_${label}_bins_over_100 $over_100"
}
foreach band [concat $band_names beside_rows] {
  if {[dict exists $band_values $band]} {
    set values [dict get $band_values $band]
    puts $figures "rudy_${band}_mean_pct [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]"
  }
}
close $figures
