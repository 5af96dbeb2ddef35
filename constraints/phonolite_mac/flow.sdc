# constraints for placement repair, the clock tree and routing, not for sign-off
# the functional constraints with the test inputs left free, so that one repair covers the
# functional, memory test and scan shift paths: the March engines' paths to the table macros are
# timed beside the functional ones, and the scan chains, the scan inputs and the partitions'
# scan outputs get hold repair, which func, holding scan_en and scan_in, hides
# scan_mode stays held: it selects the register domain's clock, and the register domain's chain
# keeps the same tree below the clock multiplexer in either mode
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports bist_mode]
unset_case_analysis [get_ports {scan_in[*]}]
unset_case_analysis [get_pins {bank_*/scan_out[*]}]

# the register domain's chain, on scan_in[5], shifts on clk behind the clock multiplexer, but with
# scan_mode held that domain is clocked from reg_clk here, and scan_in[5] to its first flop is a
# crossing with no hold check: the second routed try missed hold in shift by 489 ps there
# once the tree is built, that input counts from reg_clk at the multiplexer's reg_clk input, later by
# the clk mean arrival less clk's arrival at the multiplexer's clk input (the smaller of the two
# corners), which puts the launch where shift puts it against the register domain's own tree, so that
# hold repair sees the shift path (the arrival at a pin is read by the helper that the port budgets
# use, with the register domain's tree balanced first in the top's clock tree step)
set reg_chain_in {}
set core_scan_in {}
foreach port [get_ports {scan_in[*]}] {
  if { [get_full_name $port] == "scan_in\[5\]" || [get_full_name $port] == "scan_in\\\[5\\\]" } {
    lappend reg_chain_in $port
  } else {
    lappend core_scan_in $port
  }
}
if { [llength $reg_chain_in] != 1 } {
  error "flow.sdc: scan_in\[5\] not found"
}
if { [info exists ::shift_clock_pending] && $::shift_clock_pending } {
  # the tree step balances the multiplexer's clk input after its first repair, and this input is
  # constrained only once that is done
} elseif { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set mux_clk_input [get_pins u_reg_clock_mux/u_mux/B1]
  # arrivals at the pin are read from the timing graph, which is brought up to date first
  sta::worst_slack_cmd max
  set mux_clk_arrivals [::clock_arrival::at_vertex [lindex [$mux_clk_input vertices] 0] rise 1]
  set reg_chain_offset {}
  dict for {corner seconds} [dict get $mux_clk_arrivals clk] {
    set offset [expr { [mean_clock_arrival clk $corner] - [sta::time_sta_ui $seconds] }]
    if { $reg_chain_offset == "" || $offset < $reg_chain_offset } {
      set reg_chain_offset $offset
    }
  }
  set reg_chain_reference [list -clock reg_clk -reference_pin [get_pins u_reg_clock_mux/u_mux/A1]]
  set_input_delay {*}$reg_chain_reference -max [expr { $reg_chain_offset + 355.0 }] $reg_chain_in
  set_input_delay {*}$reg_chain_reference -min $reg_chain_offset $reg_chain_in
  puts [format "flow.sdc: scan_in\[5\] from reg_clk at the clock multiplexer, %.1f ps later" $reg_chain_offset]
  # the register port's inputs, which shift times from the clk mean into the register domain on
  # clk: the third routed try missed hold in shift by 63.6 ps on reg_write and 16 more such
  # endpoints, since func times them from the register domain's own mean; they count from the same
  # point as scan_in[5] here, with func's 4 ns budget for setup
  set register_data_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
  set_input_delay {*}$reg_chain_reference -max [expr { $reg_chain_offset + 4000.0 }] $register_data_inputs
  set_input_delay {*}$reg_chain_reference -min $reg_chain_offset $register_data_inputs
} else {
  lappend core_scan_in {*}$reg_chain_in
}

# scan ports at the tightest functional port budget
set_input_delay {*}$core -max 355.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 355.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
