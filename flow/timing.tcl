# CONSTRAINTS
read_sdc $::env(SDC)

# WIRES
# The router's hook bases estimates on the kit's extraction rules. Without it
# they come from the LEF layers. set_layer_rc stays out, since it also
# rewrites the layer resistance kept in the database, which the power grid
# analysis reads afterwards.
if {[info exists ::env(PNR_ESTIMATE_HOOK)] && $::env(PNR_ESTIMATE_HOOK) ne ""} {
  source $::env(PNR_ESTIMATE_HOOK)
} else {
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
}
set_routing_layers -signal $signal_layers -clock $clock_layers
