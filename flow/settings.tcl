# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set pad_lef $kit/sg13g2_io/lef/sg13g2_io.lef
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set macro_lefs {}
foreach macro $::env(MACROS) {
  lappend macro_lefs $kit/sg13g2_sram/lef/$macro.lef
  lappend slow_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# WIRES
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# FLOORPLAN
# The core is sized from the netlist's cell area, grown by the scan swap
# (sg13g2_sdfrbpq_1 for every flop), then by 20% for the clock tree and
# repair (15 to 20% is usual on IHP) and a 2% margin. The target is one
# point under the 52% limit.
set scan_flop sg13g2_sdfrbpq_1
set scan_flop_pattern {sg13g2_dfrbp*}
set tree_repair_growth 0.20
set area_margin 0.02
set utilization_target 0.51

# The core offset and side are multiples of 30.24 um (63 sites of 0.48,
# 8 rows of 3.78, 72 tracks of 0.42), so rows and tracks start together at
# the core corner and no row is lost to snapping.
set core_grid 30.24
set site CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pad ring: 70 um for the seal ring and 70 um for bond pads outside the
# 180 um pads, then 42.88 um to the core for the supply ring.
set io_offset 140.0
set pad_depth 180.0
set pad_width 80.0
set core_offset 362.88
set corner_master sg13g2_Corner
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Macro rows from south to north. Each entry gives the band below the row,
# the wrapper instances from west to east, and the side that the pins face.
set macro_rows {
  {300 {u_ref_2 u_ref_3} up}
  {230 {u_hist_0_b u_hist_1_b} down}
  {230 {u_hist_0_a u_hist_1_a} up}
  {230 {u_ref_0 u_ref_1} down}
}
set macro_inst_path {u_core/%s/u_mem}
set macro_gap 40.0
set north_band_min 150.0

# Rows are cut 10 um beside each macro and 5 um along its edges, so the read
# registers can sit close to the pin edge.
set macro_halo_x 10.0
set macro_halo_y 5.0

# POWER GRID
# TopMetal2 lines wider than 5 um need 5 um to a neighbour that runs beside
# them for over 50 um (TM2.bR). The rings are 10 um wide at 6 um spacing and
# every strap stays under 5 um. Straps every 75.6 um (20 rows) keep the
# Metal1 rails short, which is where most of the static drop arises.
set ring_width 10.0
set ring_spacing 6.0
set ring_core_offset 4.0
set rail_width 0.44
set tm1_strap_width 4.8
set tm2_strap_width 4.8
set strap_pitch 75.6
set strap_offset 20.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 6.0

# PLACEMENT
# Timing-driven placement works here, but a stock IHP flow had to turn it
# off once scan was stitched, so it stays a switch.
set place_density 0.60
set timing_driven 1
