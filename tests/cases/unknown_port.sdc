source [file join [file dirname [info script]] ../../constraints/pgtrv_chip.func.sdc]

# The link data bus has no such bit.
set_input_delay -clock lnk_clk -max 4.5 [get_ports {lnk_d[16]}]
