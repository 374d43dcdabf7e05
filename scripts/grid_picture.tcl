read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# DISPLAY
gui::set_display_controls "*" visible false
foreach layer {M6 V6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
save_image -area [list 0 0 $width $height] -width $::env(PICTURE_WIDTH) $::env(PICTURE)
