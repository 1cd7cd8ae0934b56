# Placed layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Leave out the rails and lower layers, so that cells, macros, straps and pins show
set options {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
