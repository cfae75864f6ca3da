source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(FROM_DB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
set checks 0

proc result {name problems detail} {
  global failures checks
  incr checks
  if {[llength $problems] == 0} {
    puts "PASS $name: $detail"
    return
  }
  incr failures
  puts "FAIL $name: [llength $problems] found"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if {[llength $problems] > 20} {
    puts "  and [expr {[llength $problems] - 20}] more"
  }
}

proc plain_name {object} {
  return [string map {\\/ /} [$object getName]]
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# CONSTRAINTS THAT MATCH NOTHING
# The SDC is read with its messages captured, and every warning or error
# counts, since a pattern that finds no object only warns.
set sdc $::env(SDC)
utl::redirectStringBegin
set stopped [catch {read_sdc $sdc} message]
set text [utl::redirectStringEnd]
set problems {}
foreach line [split $text "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    lappend problems [string trim $line]
  }
}
if {$stopped} {
  lappend problems "read_sdc stopped: $message"
}
result "constraints of $sdc" $problems "every object that the SDC names exists"

# UNCONSTRAINED ENDPOINTS
# check_setup also lists an endpoint that only a set_max_delay from an
# unclocked port bounds, such as the spot synchronizer, so such an endpoint
# counts as constrained when a timed path reaches it. An output port that
# carries a generated clock is a clock source, not an endpoint. A register
# without a clock fails outright, since none of its paths is timed.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set text [sta::redirect_string_end]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
set section ""
set listed 0
set unconstrained {}
if {[llength [all_clocks]] == 0} {
  lappend unconstrained "the SDC defines no clock"
}
foreach line [split $text "\n"] {
  if {[regexp {unclocked} $line]} {
    set section clock
    continue
  } elseif {[regexp {unconstrained endpoints} $line]} {
    set section endpoint
    continue
  } elseif {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    set section ""
    continue
  }
  if {$section eq "clock"} {
    lappend unconstrained "$name has no clock"
    continue
  } elseif {$section ne "endpoint"} {
    continue
  }
  incr listed
  if {$name in $clock_ports} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
  if {$path eq "" || [$path slack] > 1e20} {
    lappend unconstrained "$name is not timed"
  }
}
result "unconstrained endpoints" $unconstrained \
  "every register has a clock, and the $listed endpoints without a clocked check are clock sources or bounded by a path exception"

# MACROS
# Orientation and the keep-outs are held by the floorplan check.
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set misplaced {}
foreach macro $macros {
  set name [plain_name $macro]
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    lappend misplaced "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misplaced "$name at ([microns [$box xMin]] [microns [$box yMin]]) ([microns [$box xMax]] [microns [$box yMax]]) leaves the core"
  }
  set dx [expr {[$box xMin] - [$core xMin]}]
  set dy [expr {[$box yMin] - [$core yMin]}]
  if {$dx % $site_width != 0 || $dy % $row_height != 0
      || ($grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0))} {
    lappend misplaced "$name at ([microns [$box xMin]] [microns [$box yMin]]) is off the site and row grid of the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend misplaced "[plain_name [lindex $macros $i]] overlaps [plain_name [lindex $macros $j]]"
    }
  }
}
if {[llength $macros] == 0} {
  lappend misplaced "the block holds no macro"
}
result "macros" $misplaced \
  "[llength $macros] macros placed in the core on the grid of [microns $site_width] x [microns $row_height] um, none overlapping"

# SUPPLY PINS
set supplies {VDD POWER VSS GROUND IOVDD POWER IOVSS GROUND}
set open {}
dict for {name type} $supplies {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend open "no net $name"
  } elseif {![$net isSpecial] || [$net getSigType] ne $type} {
    lappend open "$name is not a special $type net"
  }
}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    set pin "[plain_name $inst]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
    if {$net eq "NULL"} {
      lappend open "$pin is open"
    } elseif {![dict exists $supplies [$net getName]] || [dict get $supplies [$net getName]] ne $type} {
      lappend open "$pin is on [$net getName]"
    }
  }
}
result "supply pins" $open "$pins supply pins of every instance on VDD, VSS, IOVDD and IOVSS"

puts "flow checks on $::env(FROM_DB): $failures of $checks failed"
if {$failures > 0} {
  exit 1
}
