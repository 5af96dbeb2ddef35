# core clock
create_clock -name clk -period 5000.0 [get_ports clk]
set_clock_uncertainty -setup 150.0 [get_clocks clk]
set_clock_uncertainty -hold 10.0 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift mode
# every flop takes SI and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
# bist_mode is static and low through a scan test
set_case_analysis 0 [get_ports bist_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the RAM has only a typical view, so its arcs carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# functional budgets as in func, where the top takes 640 ps of the 888.8 ps cycle

# reset from the top's synchronizer
set_input_delay {*}$core -max 640.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# write port
set write_inputs [get_ports {write_valid write_comp[*] write_attr[*] write_mask[*] write_row[*] write_data[*]}]
set_input_delay {*}$core -max 640.0 $write_inputs
set_input_delay {*}$core -min 0.0 $write_inputs
set_output_delay {*}$core -max 640.0 [get_ports write_credit]
set_output_delay {*}$core -min 0.0 [get_ports write_credit]

# read port
set read_inputs [get_ports {read_valid read_row[*] read_attr[*]}]
set_input_delay {*}$core -max 640.0 $read_inputs
set_input_delay {*}$core -min 0.0 $read_inputs
set_output_delay {*}$core -max 640.0 [get_ports {read_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {read_data[*]}]

# memory test
set_input_delay {*}$core -max 640.0 [get_ports bist_start]
set_input_delay {*}$core -min 0.0 [get_ports bist_start]
set_output_delay {*}$core -max 640.0 [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_done bist_fail[*]}]

# scan chains
# of the 5 ns shift cycle the top takes 3 ns (its own 2.5 ns pin budget and the route to the partition)
set_input_delay {*}$core -max 3000.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
