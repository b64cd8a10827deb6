foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Metals and blockages hidden, so that at a small size the macros and the placed cells show
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(RESOLUTION) {*}$options -display_option {Misc/Instances/Blockages false} $::env(IMAGE_FILE)
