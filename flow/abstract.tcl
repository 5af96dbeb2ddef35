# one corner a session, because a second loaded corner gives every view the slow clock-to-output
set corner $::env(ABSTRACT_CORNER)
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# the views file sets no driving cell on clk, which write_timing_model would count into every arc
set ::clock_tree_built [expr { [string index $stage 0] >= 4 }]
read_sdc $::env(VIEWS_SDC_FILE)
# a level whose views are tables over the input transition names the points beside its views file
set transitions_file [file rootname $::env(VIEWS_SDC_FILE)]_transitions.tcl
if { [file exists $transitions_file] } {
  source $transitions_file
}

if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif { [string match 5_* $stage] } {
  # after global routing, from the routes' guides, for a top that starts before the partition is routed
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set abstract_dir $::env(ABSTRACT_DIR)
set lib_path $abstract_dir/$::env(DESIGN_NAME)_$corner.lib
if { [info exists ::views_input_transitions] } {
  source $::env(FLOW_DIR)/abstract_slew.tcl
  write_slew_timing_model $::env(DESIGN_NAME)_$corner $lib_path $::views_input_transitions
} else {
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner $lib_path
}
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$::env(DESIGN_NAME).lef
}

# mean register clock latency, to which the top balances its own registers
if { $corner == "slow" } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
    incr count
  }
  set latency_file [open $abstract_dir/$::env(DESIGN_NAME)_latency.txt w]
  puts $latency_file [format "%.1f" [expr { $total / $count }]]
  close $latency_file
}
