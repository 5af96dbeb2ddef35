# setup slack under the flow's constraints, for the shift step (flow/eco_shift.tcl), which times
# shift mode alone: the constraints helper refuses to read shift's constraints after the flow's in
# one session ("input delay with a reference pin can't be replaced"), so the functional and memory
# test setup slack that a shift hold buffer may take is read here, in a session of its own, at
# every register data pin and every input pin of a macro or partition
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/eco_common.tcl
eco_read_routed $::env(ECO_SOURCE_DIR)
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
report_worst_slack -max

set pins [all_registers -data_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}
set out [open $::env(RESULTS_DIR)/6_eco_shift_setup.txt w]
set written 0
foreach pin $pins {
  set slack [get_property $pin slack_max]
  # an unconstrained pin reads INF, and is written as it reads
  puts $out [list [get_full_name $pin] $slack]
  incr written
}
close $out
if { $written == 0 } {
  error "eco setup slack: no pins"
}
puts "eco setup slack: $written pins written to $::env(RESULTS_DIR)/6_eco_shift_setup.txt"
