# Picture of a placed level, for the documents

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
