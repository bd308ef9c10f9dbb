# LAYOUT PICTURE
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# WITHOUT THE SUPPLY GRID
set options {}
foreach control {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2} {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
