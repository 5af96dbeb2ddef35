# input port buffers and slew repair on a routed level (the top uses it), after the common ECO stage
# and its final report
# the third routed try came out of routing with 8 pins over the 320 ps slew limit at SS, all on
# long nets at the top (write-ingress inverters driving partition write_data pins over about
# 150 um, a port's net to its input buffer, one scan input buffer), which global routing's
# estimates had left within the flow's 20% slew margin; repair_design here reads the extracted
# parasitics of the routed database and buffers or resizes only the nets that miss the margin
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/route_retry.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/eco_hold.tcl
set source_dir $::env(ECO_SOURCE_DIR)
eco_read_routed $source_dir
# the flow's constraints, sourced on the extracted parasitics as in the ECO stage
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set masters [eco_masters]

# input port buffers moved to their pins
# the fifth try came out of routing with setup -29.3 ps at SS from write_meshlet[1] to write_ready
# and 29 more endpoints behind the same port: the port's buffer stood 128 um from its pin, among
# its loads, so the port's own driver (BUFx2, as the constraints give every input) drove 34 fF of
# wire in 140 ps; 24 input ports had their buffer over 60 um away. With the buffer at the pin, a
# trial on that database (placement parasitics for every net) read +21.8 ps there, while hold
# through the port fell by 20 ps and through the table's fetch_prim inputs by up to 13 ps, so only
# ports that miss the flow's 30 ps setup margin and keep 30 ps of hold are moved (the slack at the
# port, read before any edit: a path search through a port stopped the first trial of this step
# with a segmentation fault)
set core [$block getCoreArea]
set moved_buffers {}
set buffer_moves {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "INPUT" } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" || [$net isSpecial] || [$net getSigType] == "CLOCK" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  lassign [$buffer getLocation] x y
  if { abs($x - $pin_x) + abs($y - $pin_y) <= 40 * [$block getDbUnitsPerMicron] } {
    continue
  }
  set port [get_ports [$bterm getName]]
  set setup_slack [get_property $port slack_max]
  set hold_slack [get_property $port slack_min]
  if { ![string is double -strict $setup_slack] || ![string is double -strict $hold_slack] } {
    continue
  }
  if { $setup_slack >= 30.0 || $hold_slack <= 30.0 } {
    continue
  }
  set master [$buffer getMaster]
  set new_x [expr { min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set new_y [expr { min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  puts [format "eco slew: %s buffer %s to be moved %.0f um to its pin (setup %.1f ps, hold %.1f ps)" \
    [$bterm getName] [$buffer getName] [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDbUnitsPerMicron]) }] \
    $setup_slack $hold_slack]
  lappend moved_buffers $buffer
  lappend buffer_moves $buffer $new_x $new_y
}

# registers alone on a long clock net moved toward its driver (flow/eco_lone_register.tcl), with
# 50 ps of setup kept through them; moved with the input port buffers after the hold edits below
source $::env(FLOW_DIR)/eco_lone_register.tcl
foreach {register new_x new_y} [lone_register_moves 60.0 50.0] {
  lappend moved_buffers $register
  lappend buffer_moves $register $new_x $new_y
}

remove_fillers
global_route -start_incremental

# no clock edit here: giving each late port register a clock buffer of its own, fed from the net
# above its leaf, loaded that net with 36 buffer inputs on the seventh try (52 sinks, 155 fF,
# 184 ps of slew at SS), and the leaves below it came out up to 189 ps slower, with setup
# -68.9 ps at bank_3/rst_n and hold -80.8 ps at FF on the flow's extraction

# hold on the ECO stage's extracted parasitics (flow/eco_hold.tcl), at the top's ECO target
# the ECO stage's clock split comes after its hold edits and hangs some registers a level lower,
# so hold is read again here, where every net but this step's own has its routed parasitics
set hold_buffers [eco_hold_buffers eco_slew_hold 12 6 4 {} 1]
report_worst_slack -min

foreach {buffer new_x new_y} $buffer_moves {
  $buffer setLocation $new_x $new_y
}
puts "eco slew: [llength $moved_buffers] input port buffers and lone registers moved"


repair_design -slew_margin $::env(SLEW_MARGIN) -verbose

# new, resized and moved cells legalized and routed
eco_route_changed "eco slew" 6_eco_slew $masters $moved_buffers {}
eco_finish
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
