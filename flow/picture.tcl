read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros, with the Metal5 straps over the macros and the TopMetal1
# straps, or with the layers that PICTURE_LAYERS names. The resolution is in
# um per pixel.
set resolution 2.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
set grid_layers {Metal5 TopMetal1}
if {[info exists ::env(PICTURE_LAYERS)]} {
  set grid_layers $::env(PICTURE_LAYERS)
}
set options [list -display_option {Layers/* false}]
foreach layer $grid_layers {
  lappend options -display_option [list Layers/$layer true]
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
