source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

read_db $::env(FROM_DB)

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_en [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$scan_en eq "NULL"} {
  error "the scan_en pad drives no net"
}

# FLOP MAP
# Each register kind of the kit and its scan twin with the same drive and
# outputs. A register of any other sequential kind stops the stage.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set sequential_pattern {^sg13g2_(s?df|dl[hl])}

# SWAP
# odb refuses swapMaster between masters with different pin counts, so each
# flop is rebuilt under its own name with every connection carried over.
# SCD takes the flop's own Q until the stitch, which keeps the placer's view
# of every Q net close to the chained one.
set swapped 0
set left_out {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    if {[regexp $sequential_pattern $master_name] && ![string match sg13g2_sdf* $master_name]} {
      lappend left_out "[$inst getName] $master_name"
    }
    continue
  }

  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $connections Q]} {
    dict set connections Q [odb::dbNet_create $block ${name}_scan_q]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  [$scan_inst findITerm SCD] connect [dict get $connections Q]
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
if {[llength $left_out] > 0} {
  error "registers without a scan twin: [join [lrange $left_out 0 9] {, }]"
}

# CLOCK GATES
# Every gate must pass the clock in shift, so its test pin is on scan_en or
# on a copy of it through buffers or inverter pairs that synthesis put in.
proc buffered_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master_name]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master_name]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inversions]
}

set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "sg13g2_lgcp_1"} {
    error "clock gate [$inst getName] has no test pin"
  }
  if {$master_name ne "sg13g2_slgcp_1"} {
    continue
  }
  set sce [$inst findITerm SCE]
  lassign [buffered_source [$sce getNet]] source inversions
  if {$source ne $scan_en || $inversions % 2 != 0} {
    if {[$sce getNet] ne "NULL"} {
      $sce disconnect
    }
    $sce connect $scan_en
    puts "clock gate [$inst getName]: SCE moved to scan_en"
  }
  incr gates
}

global_connect

set figures [open $flow_dir/1_scan_swap.figures w]
puts $figures "scan_flops $swapped"
puts $figures "clock_gates_on_scan_en $gates"
puts $figures "scan_en_net [$scan_en getName]"
close $figures
puts "scan swap: $swapped flops, $gates clock gates on [$scan_en getName]"

write_db $flow_dir/1_scan_swap.odb
