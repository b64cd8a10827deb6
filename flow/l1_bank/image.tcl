foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Rails hidden, so that cells, SRAMs, straps and pins show
save_image -resolution 0.1 -display_option {Layers/M1 false} -display_option {Layers/M2 false} $::env(IMAGE_FILE)
