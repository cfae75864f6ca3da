source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $pad_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF_IN)

# The top metals carry only the supply grid and would hide the cells.
set width 2400
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/TopVia1 false} \
  -display_option {Layers/TopVia2 false} \
  $::env(IMAGE)
