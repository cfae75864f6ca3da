source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

read_db $::env(FROM_DB)

# Cells added since the floorplan, such as scan flops, need their supply pins joined.
global_connect

# CORE GRID
# Rails on Metal1 join the TopMetal1 straps through the via stack. The ring
# is joined to the VDD and VSS rails of the pad ring at every pad.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4 over
# the whole macro, so Metal5 straps across them reach the TopMetal1 straps.
define_pdn_grid -macro -name sram_grid -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD -floorplanning -dont_require_terminals -error_file $flow_dir/2_pdn.VDD.errors
check_power_grid -net VSS -floorplanning -dont_require_terminals -error_file $flow_dir/2_pdn.VSS.errors

write_db $flow_dir/2_pdn.odb
write_def $flow_dir/2_pdn.def
