source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set views $flow_dir/views
file mkdir $views

# One corner a session, since with several loaded a timing model takes
# clock-to-output times from the slow corner.
set corner $::env(VIEW_CORNER)
set corner_libs [dict get [list slow $slow_libs typ $typ_libs fast $fast_libs] $corner]
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $flow_dir/pgtrv_chip.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name pgtrv_chip_$corner $views/pgtrv_chip_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $views/pgtrv_chip.lef
  write_sdc $views/pgtrv_chip.func.sdc
}
