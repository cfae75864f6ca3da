# One hold end of the final layout at the fast corner, in the functional
# mode, timed with the parasitics that SPEF names: the flow's own extraction,
# or the sign-off's extraction for its fast corner. The two reports side by
# side show how much of the flow's hold margin at that end the extraction
# takes. The script stops with an error when the end has no timed path.
source flow/settings.tcl

foreach lib $fast_libs {
  read_liberty $lib
}
read_db $::env(FROM_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set pin [get_pins -quiet $::env(HOLD_PIN)]
if {$pin eq ""} {
  error "hold trace: no pin $::env(HOLD_PIN)"
}
set paths [find_timing_paths -path_delay min -to $pin]
if {[llength $paths] == 0} {
  error "hold trace: no timed path ends at $::env(HOLD_PIN)"
}
set slack [get_property [lindex $paths 0] slack]
report_checks -path_delay min -to $pin -format full_clock_expanded -fields {slew cap fanout} -digits 4
puts "hold slack at $::env(HOLD_PIN): [format %.4f $slack] ns, parasitics [file tail $::env(SPEF)]"
