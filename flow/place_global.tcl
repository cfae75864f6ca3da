source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/2_pdn.odb
source flow/timing.tcl

# GLOBAL PLACEMENT
if {$timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}

# READ REGISTERS
# A macro's read takes 6.3 to 6.7 ns of the cycle, so the register behind
# each output pin is moved to the pin, just outside the keep-out. Detailed
# placement legalizes the rows of registers that this makes.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set outline [$macro getBBox]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {[$pin getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -exact -not [$net getITerms] $pin]
    if {[llength $loads] != 1} {
      continue
    }
    set register [[lindex $loads 0] getInst]
    set master [$register getMaster]
    if {![$master isSequential] || [$register isFixed]} {
      continue
    }
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
    if {[$pin_box yMin] - [$outline yMin] < [$outline yMax] - [$pin_box yMax]} {
      set y [expr {[$outline yMin] - round($macro_halo_y * $dbu) - [$master getHeight]}]
    } else {
      set y [expr {[$outline yMax] + round($macro_halo_y * $dbu)}]
    }
    $register setLocation $x $y
    incr moved
  }
}
puts "read registers moved to their macro pins: $moved"

write_db $flow_dir/3_place_global.odb
