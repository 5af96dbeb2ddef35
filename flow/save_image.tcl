read_db $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# supply straps hidden, so that macros and cells show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list 0 0 [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }]] \
  -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
