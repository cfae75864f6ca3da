# LIBRARIES
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(FROM_DB)

# MODES AND CORNERS
# Scan shift is a mode of its own, so that shift and capture paths get their
# hold repair beside the functional ones. BIST mode times the functional paths.
set timing_modes [list func $::env(SDC) shift $::env(SHIFT_SDC)]
dict for {mode sdc} $timing_modes {
  read_sdc -mode $mode $sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}

# WIRES
set extract_options {}
if {[info exists ::env(PNR_ESTIMATE_HOOK)] && $::env(PNR_ESTIMATE_HOOK) ne ""} {
  source $::env(PNR_ESTIMATE_HOOK)
} else {
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
}
set_routing_layers -signal $signal_layers -clock $clock_layers
