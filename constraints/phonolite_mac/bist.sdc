# core clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 26.7 [get_clocks clk]
set_clock_uncertainty -hold 10.0 [get_clocks clk]

# register clock
create_clock -name reg_clk -period 10000.0 [get_ports reg_clk]
set_clock_uncertainty -setup 300.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 10.0 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# memory test mode
# March C- runs with functional clocking, so the register domain stays on reg_clk
set_case_analysis 0 [get_ports scan_mode]
# March C- runs with functional clocking, so scan multiplexers and clock gate test enables stay off
set_case_analysis 0 [get_ports scan_en]
# the March engines drive all 20 macro ports at core speed
set_case_analysis 1 [get_ports bist_mode]
# the first SI pin of each chain keeps its setup check while scan_en is low, so the scan inputs are held rather than left untimed
set_case_analysis 0 [get_ports {scan_in[*]}]
# each partition gates its scan_out with scan_en, which its timing view cannot show, so the pins are held at the gated value
set_case_analysis 0 [get_pins {bank_*/scan_out[*]}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the table macros have only a typical view, so their arcs carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# write port, north
set write_inputs [get_ports {write_valid write_meshlet[*] write_attr[*] write_comp[*] write_lane_mask[*] write_data[*]}]
set_input_delay {*}$core -max 440.0 $write_inputs
set_input_delay {*}$core -min 0.0 $write_inputs
set_output_delay {*}$core -max 440.0 [get_ports write_ready]
set_output_delay {*}$core -min 0.0 [get_ports write_ready]

# allocation and primitive ports, west
set west_inputs [get_ports {alloc_valid alloc_meshlet[*] alloc_vertices[*] prim_valid prim_close prim_id[*] prim_meshlet[*] prim_vertex_0[*] prim_vertex_1[*] prim_vertex_2[*]}]
set west_outputs [get_ports {alloc_ready prim_ready}]
set_input_delay {*}$core -max 400.0 $west_inputs
set_input_delay {*}$core -min 0.0 $west_inputs
set_output_delay {*}$core -max 400.0 $west_outputs
set_output_delay {*}$core -min 0.0 $west_outputs

# fetch and release ports, south
set south_inputs [get_ports {fetch_valid fetch_prim[*] fetch_attr[*] release_valid release_prim[*]}]
set south_outputs [get_ports {fetch_ready fetch_rsp_valid fetch_rsp_data[*] fetch_live_valid fetch_live_prim[*] release_ready}]
set_input_delay {*}$core -max 355.0 $south_inputs
set_input_delay {*}$core -min 0.0 $south_inputs
set_output_delay {*}$core -max 355.0 $south_outputs
set_output_delay {*}$core -min 0.0 $south_outputs

# register port and bist pins, east
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] bist_start}]
set register_outputs [get_ports {reg_ack reg_rdata[*] bist_done bist_fail}]
set_input_delay {*}$register -max 4000.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 4000.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# resets
# rst_n and reg_rst_n are asynchronous and reach only the first stage of their synchronizers,
# and one core period lets a reset held for the three cycles that the interface asks for be
# sampled in at least two of them
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# an asynchronous pin has no hold relation to the clock that samples it
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clk and reg_clk crossings
# bist_start keeps its 4 ns reg_clk budget at the pin but is sampled directly by a clk
# synchronizer, so its bound is that budget and one core period
set_max_delay 4888.8 -ignore_clock_latency -from [get_ports bist_start] -to [get_clocks clk]
# every other crossing is a toggle or level into a two-flop synchronizer, or data held until
# such a synchronizer has passed its qualifier, which leaves the data at least two destination
# cycles, so one core period bounds every path with margin
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# same bound in the other direction, where the destination cycle is 10 ns
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
