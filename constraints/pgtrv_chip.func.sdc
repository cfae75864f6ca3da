set sdc_mode func
source [file join [file dirname [info script]] pgtrv_chip.sdc]
