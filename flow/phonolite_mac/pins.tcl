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
# the third try's middle routing iterations had faults at east pins on M6 beside the M6 straps'
# ends, so M6 straps that reach the east or west edge are kept free of pins the same way
# each such strap's span, with 0.2 um either side, is kept free of pins
set strap_margin 0.2
set edge_reach 2.0
set die [$block getDieArea]
set pin_excludes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer == "NULL" } {
        continue
      }
      if { [$layer getName] == "M5" } {
        set x0 [expr { double([$box xMin]) / $dbu - $strap_margin }]
        set x1 [expr { double([$box xMax]) / $dbu + $strap_margin }]
        if { [$box yMax] >= [$die yMax] - $edge_reach * $dbu } {
          lappend pin_excludes [format "top:%.3f-%.3f" $x0 $x1]
        }
        if { [$box yMin] <= [$die yMin] + $edge_reach * $dbu } {
          lappend pin_excludes [format "bottom:%.3f-%.3f" $x0 $x1]
        }
      } elseif { [$layer getName] == "M6" } {
        set y0 [expr { double([$box yMin]) / $dbu - $strap_margin }]
        set y1 [expr { double([$box yMax]) / $dbu + $strap_margin }]
        if { [$box xMax] >= [$die xMax] - $edge_reach * $dbu } {
          lappend pin_excludes [format "right:%.3f-%.3f" $y0 $y1]
        }
        if { [$box xMin] <= [$die xMin] + $edge_reach * $dbu } {
          lappend pin_excludes [format "left:%.3f-%.3f" $y0 $y1]
        }
      }
    }
  }
}
set pin_excludes [lsort -unique $pin_excludes]
foreach edge {top bottom left right} {
  if { [llength [lsearch -all $pin_excludes $edge:*]] == 0 } {
    error "pin placement: no M5 or M6 strap reaches the $edge edge, which the exclusions expect"
  }
}
set pin_args [env_var_or_empty PLACE_PINS_ARGS]
foreach exclude $pin_excludes {
  lappend pin_args -exclude $exclude
}
set ::env(PLACE_PINS_ARGS) $pin_args
puts "pin placement: [llength $pin_excludes] strap spans excluded on the four edges"
