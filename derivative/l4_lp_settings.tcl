source derivative/l4_settings.tcl
