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
# once the tree is built, that input counts from reg_clk at the multiplexer's reg_clk input, with an
# offset that puts the launch and capture where shift puts them: shift launches at clk's early
# arrival at the reference register that the port budgets use and captures at clk's late arrival
# through the multiplexer's clk input, so the offset is that early arrival less the late arrival at
# the clk input, plus the spread between reg_clk's late and early arrivals at the reg_clk input
# (the smaller of the corners); the fourth routed try, whose offset left out the derates on the
# clock paths ahead of the multiplexer, missed hold in shift by 75.1 ps at SS on these inputs
# (the arrivals are read by the helper that the port budgets use, with the register domain's tree
# balanced first in the top's clock tree step)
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
  # arrivals at the pins are read from the timing graph, which is brought up to date first
  sta::worst_slack_cmd max
  set reference_at [lsearch -exact $core -reference_pin]
  if { $reference_at < 0 } {
    error "flow.sdc: clk has no reference register once the tree is built"
  }
  set reference_pin [lindex $core [expr { $reference_at + 1 }]]
  set reference_vertex [lindex [$reference_pin vertices] 0]
  set shift_vertex [lindex [[get_pins u_reg_clock_mux/u_mux/B1] vertices] 0]
  set func_vertex [lindex [[get_pins u_reg_clock_mux/u_mux/A1] vertices] 0]
  set launch_early [::clock_arrival::edges $reference_vertex rise min]
  set shift_late [::clock_arrival::edges $shift_vertex rise max]
  set func_early [::clock_arrival::edges $func_vertex rise min]
  set func_late [::clock_arrival::edges $func_vertex rise max]
  set reg_chain_offset {}
  dict for {key seconds} $launch_early {
    lassign $key clock corner edge
    if { $clock != "clk" || $edge != "rise" } {
      continue
    }
    foreach {arrivals name} [list $shift_late "clk at B1" $func_early "reg_clk early at A1" $func_late "reg_clk late at A1"] {
      set wanted [list [expr { $name == "clk at B1" ? "clk" : "reg_clk" }] $corner rise]
      if { ![dict exists $arrivals $wanted] } {
        error "flow.sdc: no arrival of $name at corner $corner"
      }
    }
    set offset [sta::time_sta_ui [expr { $seconds - [dict get $shift_late [list clk $corner rise]] \
      + [dict get $func_late [list reg_clk $corner rise]] - [dict get $func_early [list reg_clk $corner rise]] }]]
    puts [format "flow.sdc: corner %s, shift launch to capture offset %.1f ps" $corner $offset]
    if { $reg_chain_offset == "" || $offset < $reg_chain_offset } {
      set reg_chain_offset $offset
    }
  }
  if { $reg_chain_offset == "" } {
    error "flow.sdc: no early clk arrival at the reference register [get_full_name $reference_pin]"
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

# bist_start is sampled by a clk synchronizer, and shift times it from clk's mean with no hold
# exception, where func counts it from reg_clk and leaves its hold to clk unchecked: the fourth
# routed try missed hold in shift there; once the tree is built it also counts from clk as shift
# counts it, so that hold repair sees that path; its setup stays bound by func's reg_clk budget and
# maximum delay, so the launch from clk carries no setup budget of its own (a 4 ns one here read
# -1.4 ns against that maximum delay in a trial tree whose clk arrivals ran to 2.4 ns)
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_input_delay {*}$core -add_delay -max 0.0 [get_ports bist_start]
  set_input_delay {*}$core -add_delay -min 0.0 [get_ports bist_start]
}

# scan ports at the tightest functional port budget
set_input_delay {*}$core -max 355.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 355.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
