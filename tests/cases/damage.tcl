read_db $::env(FROM_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc move_macro {name dx dy} {
  global block
  set inst [$block findInst $name]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
}

switch $::env(DAMAGE) {
  macro_overlap {
    set fixed [[$block findInst u_core/u_ref_0/u_mem] getBBox]
    set moved [[$block findInst u_core/u_ref_1/u_mem] getBBox]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set sites [expr {([$moved xMin] - [$fixed xMax] + 48 * $dbu) / $site_width}]
    move_macro u_core/u_ref_1/u_mem [expr {-$sites * $site_width}] 0
  }
  macro_outside {
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set moved [[$block findInst u_core/u_ref_2/u_mem] getBBox]
    move_macro u_core/u_ref_2/u_mem 0 [expr {[$core yMin] - [$moved yMin] - 20 * $row_height}]
  }
  macro_off_grid {
    move_macro u_core/u_hist_0_a/u_mem [expr {round(0.1 * $dbu)}] 0
  }
  supply_open {
    [[$block findInst {u_core/u_ring_regs/ack_toggle$_DFFE_PN0P_}] findITerm VDD] disconnect
  }
}

write_db $::env(TO_DB)
