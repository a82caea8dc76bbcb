# Top layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show the placed cells by their M1 shapes and the slices, without the
# supply grid and the upper layers
save_image -resolution 0.1 \
  -display_option {Layers/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Nets/* false} \
  -display_option {Instances/* true} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE_FILE)
puts "wrote $::env(IMAGE_FILE)"
