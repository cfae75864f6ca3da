source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/2_pdn.odb
source flow/timing.tcl

# UNIT REGIONS
# A unit's region holds its registers and the logic cells that feed only
# them. The placer keeps every other cell out of a region, so the box is
# cut to the unit's area at the placement density, centred on the core
# between two macro rows, and clear of the rows next to the macros, where
# the read registers go. Register names carry escapes in the database,
# which the prefixes leave out.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[string match CORE* [$master getType]] && ![$master isSequential]}]
}

proc unit_logic {registers} {
  set unit [dict create]
  foreach inst $registers {
    dict set unit $inst 1
  }

  # fan-in logic of the registers
  set logic [dict create]
  set frontier $registers
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach driver [$net getITerms] {
          set source [$driver getInst]
          if {[$driver getIoType] eq "OUTPUT" && ![dict exists $logic $source] && [is_logic $source]} {
            dict set logic $source 1
            lappend next $source
          }
        }
      }
    }
    set frontier $next
  }

  # drop cells with a load outside the unit, until none is left
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [dict keys $logic] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
          continue
        }
        set outside [expr {[llength [$net getBTerms]] > 0}]
        foreach load [$net getITerms] {
          set target [$load getInst]
          if {[$load getIoType] eq "INPUT" && ![dict exists $unit $target] && ![dict exists $logic $target]} {
            set outside 1
          }
        }
        if {$outside} {
          dict unset logic $inst
          set changed 1
          break
        }
      }
    }
  }
  return [dict keys $logic]
}

foreach entry $unit_regions {
  lassign $entry name lower upper prefixes
  set registers {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $plain] == 0 && [[$inst getMaster] isSequential]} {
        lappend registers $inst
        break
      }
    }
  }
  if {[llength $registers] == 0} {
    error "region $name: no register starts with $prefixes"
  }
  set members [concat $registers [unit_logic $registers]]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  set bottom [$core yMin]
  foreach macro $lower {
    set bottom [expr {max($bottom, [[[$block findInst [format $macro_inst_path $macro]] getBBox] yMax])}]
  }
  set top [$core yMax]
  foreach macro $upper {
    set top [expr {min($top, [[[$block findInst [format $macro_inst_path $macro]] getBBox] yMin])}]
  }
  set edge [expr {$region_edge_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set y0 [expr {$bottom + $edge}]
  set y1 [expr {$top - $edge}]
  set width [expr {round($area * (1.0 + $tree_repair_growth) / $place_density / (double($y1 - $y0) / $dbu) * $dbu)}]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set x0 [expr {$middle - $width / 2}]

  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 [expr {$x0 + $width}] $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %s: %d registers, %d logic cells, %.0f um2, box %.2f %.2f %.2f %.2f um" $name \
    [llength $registers] [expr {[llength $members] - [llength $registers]}] $area \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x0 + $width) / $dbu}] [expr {double($y1) / $dbu}]]
}

# GLOBAL PLACEMENT
# Boxes where a level holds the placer to a lower density, in um with the
# density in percent, such as the mouths of the gaps between macros where
# routes from the gaps turn into a band. They hold for global placement
# alone and are taken out after it.
set density_blockages {}
foreach box $place_density_boxes {
  lassign $box x0 y0 x1 y1 density
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setMaxDensity $density
  lappend density_blockages $blockage
  puts [format "density box %.2f %.2f %.2f %.2f um: at most %.0f%%" $x0 $y0 $x1 $y1 $density]
}

set place_options {}
if {$place_routability} {
  lappend place_options -routability_driven
}
if {$timing_driven} {
  global_placement -timing_driven -density $place_density {*}$place_options
} else {
  global_placement -density $place_density {*}$place_options
}
foreach blockage $density_blockages {
  odb::dbBlockage_destroy $blockage
}

# READ REGISTERS
# A macro's read takes 6.3 to 6.7 ns of the cycle, so the register behind
# each output pin is moved to the pin, just outside the keep-out. Detailed
# placement legalizes the rows of registers that this makes.
#
# Timing-driven placement may have put buffers between a pin and its one
# register, and a register behind a buffer is not moved. A level can have
# such buffers taken out first: on the gated part 18 read registers stayed
# up to 250 um from their pins behind them, and repair later added buffers
# that took a histogram read to +0.44 ns after routing.
if {$place_unbuffer_reads} {
  set read_buffers {}
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {[$pin getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
      }
      set chain {}
      while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        if {[llength $loads] != 1} {
          set chain {}
          break
        }
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] isSequential]} {
          break
        }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isFixed]} {
          set chain {}
          break
        }
        lappend chain [$inst getName]
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
          set chain {}
          break
        }
      }
      lappend read_buffers {*}$chain
    }
  }
  if {[llength $read_buffers] > 0} {
    remove_buffers {*}$read_buffers
  }
  puts "buffers taken out between macro pins and their read registers: [llength $read_buffers]"
}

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

# CLOCK GATES
# With place_gates_at_banks set, each clock gate is moved to the centre of
# the flip-flops that it drives, so that the tree below it stays short and
# the gate sits with its bank.
if {$place_gates_at_banks} {
  set gates 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_master} {
      continue
    }
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set sinks {}
    if {$net ne "NULL"} {
      set sinks [lsearch -all -inline -exact -not [$net getITerms] $output]
    }
    if {[llength $sinks] == 0} {
      error "clock gate [$gate getName] drives nothing"
    }
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      set box [[$sink getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set master [$gate getMaster]
    $gate setLocation [expr {round($x / [llength $sinks]) - [$master getWidth] / 2}] \
      [expr {round($y / [llength $sinks]) - [$master getHeight] / 2}]
    incr gates
  }
  puts "clock gates moved to their banks: $gates"
}

write_db $flow_dir/3_place_global.odb
