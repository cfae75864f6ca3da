read_db $::env(FROM_DB)
write_verilog $::env(NETLIST)
