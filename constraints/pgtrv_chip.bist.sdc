# BIST is started by a ring register write, not by a pin, so nothing holds
# its paths apart from the functional ones. This mode keeps the functional
# case analysis and times the functional paths together with the BIST
# controller and the macros' BIST ports.
set sdc_mode bist
source [file join [file dirname [info script]] pgtrv_chip.sdc]
