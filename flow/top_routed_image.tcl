# Top routed layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw the routed wires, cells and slices without the supply grid and fill
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_FILE)
puts "wrote $::env(IMAGE_FILE)"
