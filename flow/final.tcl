source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

read_db $::env(FROM_DB)

# SUPPLY PINS
# The chip is fed at its supply pads. Each pad's supply pin reaches TopMetal2
# in a 70 x 3 um strip along the pad's outer edge, where the bond pad lands,
# so that strip becomes a block pin of the net. The grid check and the drop
# analysis then feed every supply net at its pads.
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set strip_inset [expr {round(5.0 * $dbu)}]
set strip_depth [expr {round(3.0 * $dbu)}]
set supply_pads {
  sg13g2_IOPadVdd {VDD POWER}
  sg13g2_IOPadVss {VSS GROUND}
  sg13g2_IOPadIOVdd {IOVDD POWER}
  sg13g2_IOPadIOVss {IOVSS GROUND}
}
set supply_pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $supply_pads $master]} {
    continue
  }
  lassign [dict get $supply_pads $master] net_name use
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set gaps [dict create \
    south [expr {$y0 - [$die yMin]}] north [expr {[$die yMax] - $y1}] \
    west [expr {$x0 - [$die xMin]}] east [expr {[$die xMax] - $x1}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  switch $edge {
    south {set strip [list [expr {$x0 + $strip_inset}] $y0 [expr {$x1 - $strip_inset}] [expr {$y0 + $strip_depth}]]}
    north {set strip [list [expr {$x0 + $strip_inset}] [expr {$y1 - $strip_depth}] [expr {$x1 - $strip_inset}] $y1]}
    west {set strip [list $x0 [expr {$y0 + $strip_inset}] [expr {$x0 + $strip_depth}] [expr {$y1 - $strip_inset}]]}
    east {set strip [list [expr {$x1 - $strip_depth}] [expr {$y0 + $strip_inset}] $x1 [expr {$y1 - $strip_inset}]]}
  }
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net "${net_name}_[string map {u_pad_ {}} [$inst getName]]"]
  $bterm setSigType $use
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $top_layer {*}$strip
  $bpin setPlacementStatus FIRM
  incr supply_pins
}
puts "final: $supply_pins supply pins on the supply pads"

# The sign-off reads the DEF, since OpenROAD cannot read the router's
# database. The netlist leaves out the fill cells, which have no logic.
write_def $flow_dir/pgtrv_chip.def
write_verilog -remove_cells $fill_cells $flow_dir/pgtrv_chip.final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $flow_dir/pgtrv_chip.final.pg.v
write_db $flow_dir/pgtrv_chip.odb
