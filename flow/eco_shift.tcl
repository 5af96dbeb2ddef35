# hold under shift's own constraints on a routed level (the top uses it), after the slew step
# the flow's constraints time the register domain from reg_clk, and its crossings into the clk
# domain carry no hold check there; in shift the domain runs on clk behind its clock multiplexer,
# and on the top's sixth try it was clocked up to 112 ps ahead of the clk-domain registers that
# read it (u_register_port/request_select to serve_select: hold -58.9 ps at FF on 14 endpoints at
# sign-off), which no earlier step saw; this step reads shift's constraints alone and puts hold
# buffers ahead of its endpoints short of the top's ECO target, each sparing the setup slack that
# the flow's constraints leave there (flow/eco_setup_slack.tcl, run just before on the same database)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/route_retry.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/eco_hold.tcl
set source_dir $::env(ECO_SOURCE_DIR)
eco_read_routed $source_dir
set ::clock_tree_built 1
source $::env(SHIFT_SDC_FILE)
report_worst_slack -max
report_worst_slack -min

# the flow's setup slack by pin; a line that does not parse stops the step
set setup_file $::env(RESULTS_DIR)/6_eco_shift_setup.txt
if { ![file exists $setup_file] } {
  error "eco shift: no setup slack file $setup_file"
}
set setup_slack {}
set in [open $setup_file r]
set line_number 0
while { [gets $in line] >= 0 } {
  incr line_number
  if { [catch { llength $line } words] || $words != 2 } {
    error "eco shift: line $line_number of $setup_file does not parse: $line"
  }
  lassign $line name slack
  if { [string is double -strict $slack] } {
    dict set setup_slack $name $slack
  } elseif { $slack == "INF" } {
    dict set setup_slack $name 1e30
  } else {
    error "eco shift: line $line_number of $setup_file has no slack: $line"
  }
}
close $in
if { [dict size $setup_slack] == 0 } {
  error "eco shift: $setup_file lists no pins"
}
puts "eco shift: setup slack of [dict size $setup_slack] pins read"

# the flow's constraints beside the input database, which go on with the result
set flow_sdc [file normalize $source_dir/6_1_fill.sdc]
if { ![file exists $flow_sdc] } {
  error "eco shift: no flow constraints $flow_sdc beside the input database"
}

set masters [eco_masters]
remove_fillers
global_route -start_incremental
set hold_buffers [eco_hold_buffers eco_shift_hold 12 6 8 $setup_slack 0]
report_worst_slack -min

# new cells legalized and routed
eco_route_changed "eco shift" 6_eco_shift $masters {} {}
eco_finish
# the flow's constraints go on with the database, as the slew step wrote them beside its input,
# since this session holds shift's
if { $flow_sdc != [file normalize $::env(RESULTS_DIR)/6_1_fill.sdc] } {
  file copy -force $flow_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
