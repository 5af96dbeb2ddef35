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
