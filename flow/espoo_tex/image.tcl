foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Rails and the banks' obstructions hidden, so that cells, macros, straps and pins show
save_image -resolution 0.25 -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Misc/Instances/Blockages false} -display_option {{Misc/Scale bar} true} $::env(IMAGE_FILE)
