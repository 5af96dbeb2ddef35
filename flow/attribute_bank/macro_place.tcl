set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_y [expr { double([$core yMin]) / $dbu }]
set core_height [expr { double([$core dy]) / $dbu }]

set rams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if { [llength $rams] != 4 } {
  error "macro placement: expected 4 fakeram_256x128, found [llength $rams]"
}
set ram_master [[ord::get_db] findMaster fakeram_256x128]
set ram_width [expr { double([$ram_master getWidth]) / $dbu }]
set ram_height [expr { double([$ram_master getHeight]) / $dbu }]

# two back-to-back pairs against the outer (west) edge
# the pins sit on the left edge in R0 and on the right edge in MY, so each pair faces its own logic channel
set channel $::env(RAM_CHANNEL_WIDTH)
set ram_y [expr { round(($core_y + ($core_height - $ram_height) / 2) / 0.048) * 0.048 }]
set slots [list \
  [list $core_x MY] \
  [list [expr { $core_x + $ram_width + $channel }] R0] \
  [list [expr { $core_x + 2 * $ram_width + $channel }] MY] \
  [list [expr { $core_x + 3 * $ram_width + 2 * $channel }] R0]]

foreach name $rams slot $slots {
  lassign $slot x orientation
  place_macro -macro_name $name -location [list $x $ram_y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "macro placement: %s at %.3f %.3f %s" $name $x $ram_y $orientation]
}
