set sdc_mode shift
source [file join [file dirname [info script]] pgtrv_chip.sdc]
