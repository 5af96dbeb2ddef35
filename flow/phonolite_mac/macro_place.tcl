set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]

proc instances_of { master_name count } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend names [$inst getName]
    }
  }
  if { [llength $names] != $count } {
    error "macro placement: expected $count $master_name, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

proc place_fixed { name x y orientation } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "macro placement: %s at %.3f %.3f %s" $name $x $y $orientation]
}

# partitions on the die corners, port edges against the spine
set bank [[ord::get_db] findMaster attribute_bank]
set bank_width [expr { double([$bank getWidth]) / $dbu }]
set bank_height [expr { double([$bank getHeight]) / $dbu }]
set east_x [expr { $die_width - $bank_width }]
set north_y [expr { $die_height - $bank_height }]
lassign [instances_of attribute_bank 4] bank_0 bank_1 bank_2 bank_3
place_fixed $bank_0 0 $north_y R0
place_fixed $bank_1 $east_x $north_y MY
place_fixed $bank_2 0 0 R0
place_fixed $bank_3 $east_x 0 MY

# primitive table in the southern half of the spine, two columns back to back so the pins face the spine logic
set table [[ord::get_db] findMaster fakeregfile_128x64]
set table_width [expr { double([$table getWidth]) / $dbu }]
set table_height [expr { double([$table getHeight]) / $dbu }]
set spine_middle [expr { $die_width / 2 }]
set west_x [expr { round(($spine_middle - $table_width) / 0.054) * 0.054 }]
set bottom_y [expr { round(($bank_height / 2 - $table_height) / 0.048) * 0.048 }]
set top_y [expr { $bottom_y + $table_height }]
lassign [instances_of fakeregfile_128x64 4] table_0 table_1 table_2 table_3
place_fixed $table_0 $west_x $bottom_y R0
place_fixed $table_1 [expr { $west_x + $table_width }] $bottom_y MY
place_fixed $table_2 $west_x $top_y R0
place_fixed $table_3 [expr { $west_x + $table_width }] $top_y MY

# rows on the north and south die edges would put half a rail outside the die, where pdngen drops its vias
set die_bottom [$die yMin]
set die_top [$die yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] == $die_bottom || [$box yMax] == $die_top } {
    odb::dbRow_destroy $row
  }
}
