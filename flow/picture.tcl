read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, the Metal5 straps over the macros and the TopMetal1 straps
save_image -resolution 2.0 \
  -display_option {Layers/* false} \
  -display_option {Layers/Metal5 true} \
  -display_option {Layers/TopMetal1 true} \
  $::env(PICTURE_PNG)
