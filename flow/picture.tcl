foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# about 600 pixels a side, signal wiring and macros, the supply grid left out
set block [ord::get_db_block]
set width [expr { [[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) }]
save_image -resolution [expr { $width / 600.0 }] \
  -display_option {Layers/Metal1 false} -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
