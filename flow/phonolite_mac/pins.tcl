set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { double([[$block getDieArea] dx]) / $dbu }]
set die_height [expr { double([[$block getDieArea] dy]) / $dbu }]
set bank [[ord::get_db] findMaster attribute_bank]
set bank_width [expr { double([$bank getWidth]) / $dbu }]
set bank_height [expr { double([$bank getHeight]) / $dbu }]

# north and south pins within the spine, west and east pins within the channel
set spine [format "%.3f-%.3f" [expr { $bank_width + 1 }] [expr { $die_width - $bank_width - 1 }]]
set channel [format "%.3f-%.3f" [expr { $bank_height + 1 }] [expr { $die_height - $bank_height - 1 }]]
set north [get_ports {write_*}]
set south [get_ports {fetch_* release_* clk rst_n}]
set west [get_ports {alloc_* prim_*}]
set east [get_ports {reg_* bist_* scan_*}]
set grouped [expr { [llength $north] + [llength $south] + [llength $west] + [llength $east] }]
if { $grouped != [llength [all_inputs]] + [llength [all_outputs]] } {
  error "pin placement: [expr { [llength [all_inputs]] + [llength [all_outputs]] - $grouped }] ports fit no edge"
}

set_io_pin_constraint -pin_names $north -region top:$spine
set_io_pin_constraint -pin_names $south -region bottom:$spine
set_io_pin_constraint -pin_names $west -region left:$channel
set_io_pin_constraint -pin_names $east -region right:$channel

# no pin where a supply strap on a pin layer ends at the edge
# the second routed try had 21 router faults and 6 shorts at north and south pins on M5 tracks
# within 0.3 um of an M5 strap's end, where the pin's via down to M4 met the strap's end
# so each such strap's span, with 0.2 um either side, is kept free of pins on both edges
set strap_margin 0.2
set edge_reach 2.0
set pin_excludes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer == "NULL" || [$layer getName] != "M5" } {
        continue
      }
      set x0 [expr { double([$box xMin]) / $dbu - $strap_margin }]
      set x1 [expr { double([$box xMax]) / $dbu + $strap_margin }]
      if { [$box yMax] >= [[$block getDieArea] yMax] - $edge_reach * $dbu } {
        lappend pin_excludes [format "top:%.3f-%.3f" $x0 $x1]
      }
      if { [$box yMin] <= [[$block getDieArea] yMin] + $edge_reach * $dbu } {
        lappend pin_excludes [format "bottom:%.3f-%.3f" $x0 $x1]
      }
    }
  }
}
set pin_excludes [lsort -unique $pin_excludes]
if { [llength $pin_excludes] == 0 } {
  error "pin placement: no M5 strap reaches the north or south edge, which the exclusions expect"
}
set pin_args [env_var_or_empty PLACE_PINS_ARGS]
foreach exclude $pin_excludes {
  lappend pin_args -exclude $exclude
}
set ::env(PLACE_PINS_ARGS) $pin_args
puts "pin placement: [llength $pin_excludes] strap spans excluded on the north and south edges"
