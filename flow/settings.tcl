# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set pad_lef $kit/sg13g2_io/lef/sg13g2_io.lef
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set fast_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set macro_lefs {}
foreach macro $::env(MACROS) {
  lappend macro_lefs $kit/sg13g2_sram/lef/$macro.lef
  lappend slow_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  lappend fast_libs $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
set typ_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach macro $::env(MACROS) {
  lappend typ_libs $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# WIRES
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# FLOORPLAN
# The core is sized from the netlist's cell area, grown by the scan swap
# (sg13g2_sdfrbpq_1 for every flop), then by the 8% that the four-lane
# layouts grew from the scan netlist to the routed design (964,475 to
# 1,042,003 um2) and a 2% margin. The target keeps the final utilization
# between 50 and 52% after the side is rounded up to the grid.
set scan_flop sg13g2_sdfrbpq_1
set scan_flop_pattern {sg13g2_dfrbp*}
set tree_repair_growth 0.08
set area_margin 0.02
set utilization_target 0.515
set added_cell_area 0.0  ;# um2 that a level's layout adds beyond the growth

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
# the wrapper instances from west to east, the side that the pins face and
# the gap between the macros. The histogram rows stand between the middle
# band and both channels, and with 40 um their gap was the only passage near
# the middle for the fit and memory window wires, which overflowed it at
# global routing. A gap of 120 um keeps these rows narrower than the
# reference rows, so the core does not grow.
set macro_rows {
  {300 {u_ref_2 u_ref_3} up 40.0}
  {230 {u_hist_0_b u_hist_1_b} down 120.0}
  {230 {u_hist_0_a u_hist_1_a} up 120.0}
  {230 {u_ref_0 u_ref_1} down 40.0}
}
set macro_inst_path {u_core/%s/u_mem}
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
# A level can have the placer swell cells where its routes crowd.
set place_routability 0
# Boxes {x0 y0 x1 y1 percent} in um where a level holds the placer to a
# lower density.
set place_density_boxes {}
# A level can take the buffers out between a macro's output pins and their
# read registers before the registers are moved to the pins.
set place_unbuffer_reads 0

# Regions that hold a unit to the band between two macro rows: name, the row
# below, the row above and the prefixes of the unit's register names. A region
# leaves the rows next to each macro row to the read registers. The release
# places without them.
set unit_regions {}
set region_edge_rows 4

# A level with clock gates on its register banks can place each gate at the
# centre of its bank.
set clock_gate_master sg13g2_slgcp_1
set place_gates_at_banks 0
set place_repair_timing 0

# RESET TREE
# Repair sized four of the six bypass muxes down to sg13g2_mux2_1. They go
# back to the RTL's sg13g2_mux2_2, which drives the top of each reset tree.
set reset_root_cell sg13g2_mux2_2
set reset_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The kit's fanout limit of 8 holds on every net.
set reset_cluster_size 8
# The kit allows 2.5 ns, but the recovery time of a reset pin doubles to
# 0.4 ns at the slow corner as its slew grows to 0.5 ns. An aim of 0.4 ns
# also left 26 of the tree's nets weak enough for switching neighbours to
# flip them by the repair's estimate, and 0.2 ns leaves 7 of them, for
# 1,400 um2 more.
set reset_max_slew 0.2

# SPARE CELLS
# Spare gate groups for metal-only ECOs, about 1% of the core cells in all,
# spread over the bands between the macro rows. An entry gives the function,
# which ends the instance name, the cell and the tie level of its inputs.
# Each group carries a tie cell of each level, so an ECO that needs a
# constant finds one beside the gates.
set spare_group {
  {inv sg13g2_inv_1 low}
  {nand2 sg13g2_nand2_1 high}
  {nor2 sg13g2_nor2_1 low}
  {aoi22 sg13g2_a22oi_1 high}
  {mux2 sg13g2_mux2_1 low}
  {buf sg13g2_buf_1 low}
}
set spare_ties {low sg13g2_tielo high sg13g2_tiehi}
set spare_tie_fanout 8
set spare_share 0.01
set spare_band_min 4
set spare_bands {south channel_s middle channel_n north}

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so a leaf drives 8
# pins at most. Typical clock pin slews come to about 0.77 of the slow ones.
# An aim of 0.25 ns left the read registers along the macro edges at 150 ps
# at the typical corner, right at the limit; 0.2 ns leaves room for
# extraction.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_max_slew 0.2
set cts_max_skew 0.15
set cts_cluster_diameter {}
set macro_node_buffer sg13g2_buf_8
# A level with clock gates on its register banks checks them after the tree
# (flow/cts_gates.tcl): a gate drives tree buffers, or at most
# cts_gate_max_flops flip-flops within cts_gate_max_wire_ff fF of wire, and a
# gate's clock pin over eco_clock_slew gets a cts_gate_clock_buffer in front.
set cts_gate_checks 0
set cts_gate_max_flops 4
set cts_gate_max_wire_ff 10.0
set cts_gate_clock_buffer sg13g2_buf_8
# A level can move clock leaves that stand further than this from their
# sinks, in um, to the sinks (0: none).
set cts_leaf_max_distance 0
# A level can repair after the tree in a session of its own.
set cts_repair_session 0
set read_register_hops 3

# TIMING REPAIR
set setup_margin 0.1
set hold_margin 0.08
# Options of the stages' design repair, such as margins on the slew and
# capacitance limits.
set repair_design_options {}
set hold_delay_cell sg13g2_dlygate4sd1_1
set hold_setup_room 2.0

# GLOBAL ROUTE
# Share of each layer's capacity kept back for the detailed router. The
# vertical wires between the bands pass the histogram row gaps and the side
# columns, where a larger reserve on Metal2 left over 1,400 tracks above the
# reduced capacity. With 0.15 on every layer about ten gcell edges at the gap
# corners stay one or two tracks above it, and none is short of real tracks.
set grt_adjustments {Metal2 0.15 Metal3 0.15 Metal4 0.15 Metal5 0.15}
# A level can give the reset tree's nets a wider spacing (create_ndr's
# -spacing, such as *2).
set reset_ndr_spacing {}
set antenna_diode sg13g2_antennanp
set antenna_margin 20

# ECO
# A slow-corner clock pin slew of 0.185 ns is about 142 ps at the typical
# corner, under sign-off's 150 ps.
set eco_clock_slew 0.185
# A level with clock gates can have the ECO mend slow clock pins below and
# at its gates too, which have one size: a buffer goes below a gate whose
# sinks pass the aim, and in front of a gate whose clock pin does.
set eco_gate_slew 0
# A level can have the ECO put a buffer at a macro input pin over its slew
# limit.
# A level can leave cells near new and resized cells free in the ECO's
# legalization, in um (0: all others locked).
set eco_unlock_window 0
set eco_macro_pin_buffer 0
set eco_macro_pin_buffer_cell sg13g2_buf_4

# DETAILED ROUTE
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_bottom_layer Metal2
set route_top_layer Metal5

# DERIVATIVE
# A derivative's own settings, read after these and changing only what it names.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
