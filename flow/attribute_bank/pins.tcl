set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr { double([[$block getDieArea] dy]) / $dbu }]

# writes at the north end of the spine edge, reads at the south end
set write_ports [get_ports {write_*}]
set read_ports [get_ports {read_*}]
set other_ports [get_ports {clk rst_n bist_* scan_*}]
set placed [expr { [llength $write_ports] + [llength $read_ports] + [llength $other_ports] }]
if { $placed != [llength [all_inputs]] + [llength [all_outputs]] } {
  error "pin placement: [expr { [llength [all_inputs]] + [llength [all_outputs]] - $placed }] ports fit no group"
}

set middle [expr { $height / 2 }]
set_io_pin_constraint -pin_names $write_ports -region right:[expr { $middle + 1 }]-[expr { $height - 1 }]
set_io_pin_constraint -pin_names $other_ports -region right:[expr { $middle - 12 }]-[expr { $middle + 1 }]
set_io_pin_constraint -pin_names $read_ports -region right:1-[expr { $middle - 12 }]
