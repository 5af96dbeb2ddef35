# one corner a session, because a second loaded corner gives every view the slow clock-to-output
set corner $::env(ABSTRACT_CORNER)
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(RESULTS_DIR)/3_place.odb

# the views file sets no driving cell on clk, which write_timing_model would count into every arc
set abstract_dir $::env(ABSTRACT_DIR)
read_sdc $::env(VIEWS_SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $abstract_dir/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$::env(DESIGN_NAME).lef
}
