source $::env(FLOW_DIR)/scan_swap.tcl

# area after the scan swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# square core at the target utilization
# repair grows the scan netlist's cell area by about CELL_AREA_GROWTH before routing, so the core is sized on the grown area
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr { double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu }]
set grown_area [expr { $cell_area * $::env(CELL_AREA_GROWTH) + $macro_area }]
set side [expr { sqrt($grown_area / $::env(TARGET_UTILIZATION)) }]

# taps every 25 um along each row, and endcaps at the row ends and beside the RAMs
set taps [expr { ($side / 0.27) * ($side / 25.0 + 6) }]
set side [expr { sqrt(($grown_area + $taps * $tap_area) / $::env(TARGET_UTILIZATION)) }]

# the RAM row and one logic column must fit whatever the cell count
set ram [[ord::get_db] findMaster fakeram_256x128]
set ram_width [expr { double([$ram getWidth]) / $dbu }]
set ram_height [expr { double([$ram getHeight]) / $dbu }]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set min_width [expr { 4 * $ram_width + 2 * $::env(RAM_CHANNEL_WIDTH) + $halo_x + 10.0 }]
set min_height [expr { $ram_height + 2 * $halo_y }]

set margin 1.08
set core_width [expr { ceil(max($side, $min_width) / 0.054) * 0.054 }]
set core_height [expr { ceil(max($side, $min_height) / 0.27) * 0.27 }]
set die_width [expr { $core_width + 2 * $margin }]

# height on the M4 and M6 pitch of 0.192 um, chosen so that the top can close a 10 to 11.904 um channel on whole rows
# 45 pitches equal 32 rows, so twice the height plus the channel, counted in pitches, must be a multiple of 45
set pitches [expr { int(ceil(($core_height + 2 * $margin) / 0.192 - 1e-6)) }]
while { 1 } {
  set fits 0
  for { set channel 52 } { $channel <= 62 } { incr channel } {
    if { (2 * $pitches + $channel) % 45 == 0 } {
      set fits 1
    }
  }
  if { $fits } {
    break
  }
  incr pitches
}
set die_height [expr { $pitches * 0.192 }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
puts [format "partition size: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height]
