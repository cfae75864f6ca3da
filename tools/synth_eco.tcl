# Synthesis for a functional ECO: the released script, run with two
# additions. SYNTH_CHOICES_OUT names a file for the operators' choices of
# this run; SYNTH_LIKE names such a file of an earlier run, which the build
# then follows where the logic is the same, so that a small change of the
# RTL leaves the rest of the netlist as it was.
rename synthesize synthesize_released
proc synthesize {args} {
  if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    lappend args -like $::env(SYNTH_LIKE)
  }
  synthesize_released {*}$args
  if {[info exists ::env(SYNTH_CHOICES_OUT)] && $::env(SYNTH_CHOICES_OUT) ne ""} {
    report_choices > $::env(SYNTH_CHOICES_OUT)
  }
}
source tools/synth.tcl
