# no driver on clk, because write_timing_model would count that cell into every arc
# no mode pin is held, so the functional, memory test and scan arcs all reach the view
create_clock -name clk -period 888.8 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
