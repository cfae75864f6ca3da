source [file join [file dirname [info script]] ../../constraints/pgtrv_chip.func.sdc]

# ring_out loses its output delays, so no check ends at the port.
unset_output_delay -clock ring_clk [get_ports ring_out]
