# no driver on the clock pins, because write_timing_model would count that cell into every arc
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name reg_clk -period 10000.0 [get_ports reg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the view times the register port against reg_clk, which the clock multiplexer selects outside scan test
set_case_analysis 0 [get_ports scan_mode]
