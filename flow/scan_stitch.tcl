source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

read_db $::env(FROM_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc pad_net {pad pin} {
  set net [[[[ord::get_db_block] findInst $pad] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$pad/$pin has no net"
  }
  return $net
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CHAIN ENDS
# Chain k enters at the core side of lnk_d[4k] and leaves through res_d[k].
set chain_count 4
set scan_en [pad_net u_pad_scan_en p2c]
set heads {}
set tails {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend heads u_pad_lnk_d_[expr {4 * $k}]
  lappend tails u_pad_res_d_$k
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chain_count} {
  error "only [llength $flops] scan flops, so the scan swap has not run"
}

# SYNCHRONIZERS
# The first stage of every sync_cell is followed in its chain by its own
# second stage. Its output then feeds the next flop and nothing else, so
# neither chain end nor a foreign flop ever sits behind a first stage.
set sync_first_pattern {*/meta$*}
set second_stage [dict create]
set is_second [dict create]
foreach inst $flops {
  if {![string match $sync_first_pattern [plain_name $inst]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [$iterm isInputSignal]} {
      lappend loads [list $load [[$iterm getMTerm] getName]]
    }
  }
  lassign [lindex $loads 0] next pin
  if {[llength $loads] != 1 || ![string match sg13g2_sdf* [[$next getMaster] getName]]} {
    error "synchronizer stage [plain_name $inst] does not feed exactly one flop"
  }
  dict set second_stage $inst $next
  dict set is_second $next 1
}

# RESET SOURCES
# Flops whose output reaches an asynchronous reset pin through logic. The
# scan shift test loads each of them with both values.
set reset_nets {}
foreach inst $flops {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net ne "NULL"} {
    dict set reset_nets $net 1
  }
}
set pending [dict keys $reset_nets]
set seen [dict create]
set reset_source [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[string match sg13g2_sdf* [$master getName]]} {
    dict set reset_source $inst 1
    continue
  }
  if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}

# CLOCK DOMAINS
# Each flop belongs to the pad that clocks it in functional mode, found back
# through buffers, clock gates, the A0 side of the test clock muxes and the
# result clock divider.
set domain_of_net [dict create]
proc clock_domain {inst} {
  global domain_of_net
  set net [[$inst findITerm CLK] getNet]
  set visited {}
  set domain unclocked
  while {$net ne "NULL"} {
    if {[dict exists $domain_of_net $net]} {
      set domain [dict get $domain_of_net $net]
      break
    }
    lappend visited $net
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[string match sg13g2_IOPad* $master_name]} {
      set domain [string range [plain_name $source] 6 end]
      break
    }
    set next {}
    foreach {pattern pin} {sg13g2_buf_* A sg13g2_inv_* A sg13g2_*lgcp_* CLK sg13g2_mux2_* A0 sg13g2_sdf* CLK} {
      if {[string match $pattern $master_name]} {
        set next $pin
        break
      }
    }
    if {$next eq ""} {
      set domain [plain_name $source]
      break
    }
    set net [[$source findITerm $next] getNet]
  }
  foreach net $visited {
    dict set domain_of_net $net $domain
  }
  return $domain
}

set domain [dict create]
foreach inst $flops {
  dict set domain $inst [clock_domain $inst]
}

# ORDER
# Second stages travel with their first stage, so the units are single
# flops or synchronizer pairs. Chain k takes the k-th column of the core
# from the west, split by flop count. Inside a column the flops of each
# clock domain run in one stretch, up and down stripes of stripe_width from
# west to east, and the stretches follow each other from south to north.
# A change of domain along a chain links unrelated clocks in functional mode
# and separate clock trees in shift, so one stretch a domain keeps such
# hops to a few.
set stripe_width 50.0
set units {}
foreach inst $flops {
  if {[dict exists $is_second $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_stage $inst]} {
    lappend members [dict get $second_stage $inst]
  }
  lassign [center $inst] x y
  lappend units [list $x $y $members]
}
set units [lsort -integer -index 0 $units]

proc serpentine {column stripe_width} {
  global dbu
  set xs {}
  foreach member $column {
    lappend xs [lindex $member 0]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set stripes [expr {max(1, round(($x_max - $x_min) / ($stripe_width * $dbu)))}]
  set width [expr {max(1.0, double($x_max - $x_min) / $stripes)}]
  set keyed {}
  foreach member $column {
    lassign $member x y
    set stripe [expr {min($stripes - 1, int(($x - $x_min) / $width))}]
    set along [expr {$stripe % 2 == 0 ? $y : 50000000 - $y}]
    lappend keyed [list [expr {$stripe * 100000000 + $along}] [lindex $member 2]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

set chains {}
set total [llength $flops]
set taken 0
set column {}
foreach unit $units {
  lappend column $unit
  incr taken [llength [lindex $unit 2]]
  if {$taken * $chain_count < $total * ([llength $chains] + 1)} {
    continue
  }

  set stretches [dict create]
  foreach member $column {
    dict lappend stretches [dict get $domain [lindex $member 2 0]] $member
  }
  set by_height {}
  dict for {name members} $stretches {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 1]}]
    }
    lappend by_height [list [expr {$sum / [llength $members]}] $name]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $by_height] {
    lappend ordered {*}[serpentine [dict get $stretches [lindex $entry 1]] $stripe_width]
  }

  # A synchronizer pair never opens a chain, since its first stage would
  # then sample the scan input pad.
  set first 0
  while {$first < [llength $ordered] && [llength [lindex $ordered $first]] > 1} {
    incr first
  }
  if {$first == [llength $ordered]} {
    error "chain [llength $chains] holds only synchronizers"
  }
  set ordered [linsert [lreplace $ordered $first $first] 0 [lindex $ordered $first]]

  set chain {}
  foreach members $ordered {
    lappend chain {*}$members
  }
  lappend chains $chain
  set column {}
}
if {[llength $chains] != $chain_count} {
  error "the columns gave [llength $chains] chains"
}

# STITCH
set core [$block getCoreArea]
set mux_master [$db findMaster sg13g2_mux2_2]
set scan_wire 0
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set previous [pad_net [lindex $heads $k] p2c]
  set previous_xy [center [$block findInst [lindex $heads $k]]]
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
    set xy [center $inst]
    incr scan_wire [expr {abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
    set previous_xy $xy
  }

  # The tail mux sits at the east edge of the core level with its pad, and
  # detailed placement moves it onto a row.
  set pad [$block findInst [lindex $tails $k]]
  set c2p [$pad findITerm c2p]
  set result_net [$c2p getNet]
  set mux [odb::dbInst_create $block $mux_master u_scan_out_$k]
  set out_net [odb::dbNet_create $block scan_out_$k]
  $c2p disconnect
  $c2p connect $out_net
  [$mux findITerm X] connect $out_net
  [$mux findITerm A0] connect $result_net
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $scan_en
  set y [lindex [center $pad] 1]
  set y [expr {max([$core yMin], min([$core yMax] - [$mux_master getHeight], $y))}]
  $mux setLocation [expr {[$core xMax] - [$mux_master getWidth] - 2 * $dbu}] $y
  $mux setPlacementStatus PLACED
  $mux setDoNotTouch 1
  lappend lengths [llength $chain]
}

# CHECK LENGTHS
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} {
  error "chain lengths $lengths differ by more than 5%"
}

# CHAIN DESCRIPTION
set description [open $flow_dir/scan_chains.txt w]
puts $description "# chain CHAIN in PORT out PORT length N"
puts $description "# CHAIN POSITION INSTANCE X_UM Y_UM DOMAIN ROLES"
puts $description "# roles: sync_first (first synchronizer stage), reset_source (feeds an asynchronous reset), - (none)"
set changes {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  puts $description "chain $k in lnk_d\[[expr {4 * $k}]\] out res_d\[$k\] length [llength $chain]"
  set position 0
  set previous lnk_clk
  foreach inst $chain {
    set roles {}
    if {[dict exists $second_stage $inst]} {
      lappend roles sync_first
    }
    if {[dict exists $reset_source $inst]} {
      lappend roles reset_source
    }
    if {[llength $roles] == 0} {
      set roles -
    }
    set this [dict get $domain $inst]
    if {$this ne $previous} {
      lappend changes "$k $position $previous $this [plain_name $inst]"
    }
    set previous $this
    lassign [center $inst] x y
    puts $description [format "%d %d %s %.2f %.2f %s %s" $k $position [plain_name $inst] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $this [join $roles ,]]
    incr position
  }
}
close $description

set figures [open $flow_dir/3_scan_stitch.figures w]
puts $figures "chain_lengths $lengths"
puts $figures "synchronizer_pairs [dict size $second_stage]"
puts $figures "reset_sources [dict size $reset_source]"
puts $figures "scan_wire_estimate_um [format %.0f [expr {double($scan_wire) / $dbu}]]"
puts $figures "domain_changes [llength $changes]"
foreach change $changes {
  puts $figures "domain_change $change"
}
close $figures
puts "scan stitch: chains of $lengths flops, [dict size $second_stage] synchronizer pairs,\
  [dict size $reset_source] reset sources, [llength $changes] changes of clock domain"

# The new output muxes need their supply pins on the grid.
global_connect

write_db $flow_dir/3_scan_stitch.odb
