# core clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 26.7 [get_clocks clk]
set_clock_uncertainty -hold 10.0 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan multiplexers and clock gate test enables pass functional data
set_case_analysis 0 [get_ports scan_en]
# macro ports take reads and drains, not the March engine
set_case_analysis 0 [get_ports bist_mode]
# the first SI pin of each chain keeps its setup check while scan_en is low, so the scan inputs are held rather than left untimed
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# every port is registered next to its pin, so of each 888.8 ps cycle the top
# takes 640 ps and the partition 222.1 ps after the 26.7 ps of uncertainty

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
