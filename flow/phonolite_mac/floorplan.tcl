source $::env(FLOW_DIR)/scan_swap.tcl

# die from the partition's abstract
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank [[ord::get_db] findMaster attribute_bank]
if { $bank == "NULL" } {
  error "floorplan: no abstract of attribute_bank"
}
set bank_width [expr { double([$bank getWidth]) / $dbu }]
set bank_height [expr { double([$bank getHeight]) / $dbu }]

# channel on the M4 and M6 pitch (0.192 um) that puts the die height on whole rows
# the partition height is a multiple of 0.192 as well, so the partitions' pins land on the top's tracks
set bank_pitches [expr { round($bank_height / 0.192) }]
set pitches [expr { int(floor($::env(CHANNEL_HEIGHT_MAX) / 0.192 + 1e-6)) }]
while { $pitches > 0 && (2 * $bank_pitches + $pitches) % 45 != 0 } {
  incr pitches -1
}
set channel_height [expr { $pitches * 0.192 }]
set die_height [expr { 2 * $bank_height + $channel_height }]

# spine width follows from the aspect ratio
set die_width [expr { ceil($::env(DIE_ASPECT_RATIO) * $die_height / 0.054) * 0.054 }]
set spine_width [expr { $die_width - 2 * $bank_width }]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] != "attribute_bank" } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
}
set free_area [expr { $spine_width * $die_height + 2 * $bank_width * $channel_height }]
if { $cell_area > $::env(SPINE_UTILIZATION_LIMIT) * $free_area } {
  error [format "floorplan: %.0f um2 of top cells and macros need more than the spine and channel (%.0f um2)" \
    $cell_area $free_area]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "top size: die %.3f x %.3f um, spine %.3f um, channel %.3f um, top cells and macros %.0f um2 in %.0f um2" \
  $die_width $die_height $spine_width $channel_height $cell_area $free_area]
