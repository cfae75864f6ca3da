source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

read_db $::env(FROM_DB)

# The sign-off reads the DEF, since OpenROAD cannot read the router's
# database. The netlist leaves out the fill cells, which have no logic.
write_def $flow_dir/pgtrv_chip.def
write_verilog -remove_cells $fill_cells $flow_dir/pgtrv_chip.final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $flow_dir/pgtrv_chip.final.pg.v
write_db $flow_dir/pgtrv_chip.odb
