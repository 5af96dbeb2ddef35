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
set db [ord::get_db]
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
remove_fillers
global_route -start_incremental

# port registers clocked late
# sign-off holds the registers on port paths within 5% of the period (44.4 ps) of their mean at every
# corner, for each clock; on the sixth try one of 1,647 on clk, u_fetch_crossbar/fetch_rsp_valid, sat
# at 540.1 ps against a mean of 490.1 ps at SS, on a south-edge leaf of four registers that the tree
# reached through about 150 ps of wire over two levels, its leaf buffer alone taking 84 ps; each clk
# port register over the mean by more than the limit less 8 ps gets a clock buffer of its own beside
# it, fed from the net above its leaf buffer, where its setup slack (100 ps) leaves room for a clock
# up to a leaf buffer's delay earlier; the hold repair below then sees the paths that it launches
# (a first trial that also asked 80 ps of hold there, and took every register for a port register,
# moved one of 210: the scan paths from the registers' outputs had 15 to 40 ps of hold); the
# arrivals are read here, on the routed parasitics, before any edit
# the clk registers on port paths: those that the functional inputs reach and those that reach the
# functional outputs; the scan ports and test controls, whose free case analysis in the flow's
# constraints reaches every register, the resets, and the register port's ports, timed to reg_clk
# with a limit of its own (0.5 ns), are left out, as is a scan input pin
set port_limit [expr { 0.05 * 888.8 - 8.0 }]
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  dict set register_clock_pins [[$iterm getInst] getName] $pin
}
set other_ports {clk reg_clk scan_in* scan_out* scan_en scan_mode bist_mode rst_n reg_rst_n reg_req reg_write reg_addr*
  reg_wdata* bist_start reg_ack reg_rdata* bist_done bist_fail}
set port_inputs {}
set port_outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set other 0
  foreach pattern $other_ports {
    if { [string match $pattern $name] } {
      set other 1
    }
  }
  if { $other } {
    continue
  }
  if { [get_property $port direction] == "input" } {
    lappend port_inputs $port
  } else {
    lappend port_outputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $port_inputs -flat -endpoints_only] [get_fanin -to $port_outputs -flat -startpoints_only]] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || [[$iterm getMTerm] getName] in {SI SE} } {
    continue
  }
  set name [[$iterm getInst] getName]
  if { [dict exists $register_clock_pins $name] } {
    dict set port_registers $name [get_property [dict get $register_clock_pins $name] arrival_max_rise]
  }
}
if { [dict size $port_registers] == 0 } {
  error "eco slew: no port registers found"
}
set port_total 0.0
foreach arrival [dict values $port_registers] {
  set port_total [expr { $port_total + $arrival }]
}
set port_mean [expr { $port_total / [dict size $port_registers] }]
puts [format "eco slew: %d port registers, mean clock arrival %.1f ps" [dict size $port_registers] $port_mean]
set late_moves {}
set late_touched {}
dict for {name arrival} $port_registers {
  if { $arrival - $port_mean <= $port_limit } {
    continue
  }
  set inst [$block findInst $name]
  set clock_iterm [sta::sta_to_db_pin [dict get $register_clock_pins $name]]
  set leaf_net [$clock_iterm getNet]
  set leaf [$leaf_net getFirstOutput]
  set setup 1e30
  set clock_pin [dict get $register_clock_pins $name]
  foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin]] {
    if { [get_full_name $pin] != [get_full_name $clock_pin] && [get_property $pin direction] == "input" } {
      set slack [get_property $pin slack_max]
      if { [string is double -strict $slack] } {
        set setup [expr { min($setup, $slack) }]
      }
    }
  }
  set reason ""
  if { $leaf == "NULL" || [lsearch -exact $::env(CTS_BUF_LIST) [[[$leaf getInst] getMaster] getName]] < 0 } {
    set reason "its clock net has no tree buffer as driver"
  } elseif { $setup < 100.0 } {
    set reason [format "setup %.1f ps" $setup]
  }
  if { $reason != "" } {
    puts [format "eco slew: port register %s at %.1f ps left: %s" $name $arrival $reason]
    continue
  }
  lappend late_moves $inst $clock_iterm [[[$leaf getInst] findITerm A] getNet] $arrival
  dict set late_touched [$leaf_net getName] 1
}
set late_index 0
foreach {inst clock_iterm feed arrival} $late_moves {
  while { [$block findInst eco_port_clock_$late_index] != "NULL" || [$block findNet eco_port_clock_net_$late_index] != "NULL" } {
    incr late_index
  }
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $::env(CTS_BUF_LIST) 0]] eco_port_clock_$late_index]
  set net [odb::dbNet_create $block eco_port_clock_net_$late_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_iterm disconnect
  $clock_iterm connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "eco slew: port register %s at %.1f ps now clocked by eco_port_clock_%d from %s" \
    [$inst getName] $arrival $late_index [$feed getName]]
}
puts "eco slew: [expr { [llength $late_moves] / 4 }] late port registers given a clock buffer of their own"

# hold on the ECO stage's extracted parasitics (flow/eco_hold.tcl), at the top's ECO target
# the ECO stage's clock split comes after its hold edits and hangs some registers a level lower,
# so hold is read again here, where every net but this step's own has its routed parasitics
set hold_buffers [eco_hold_buffers eco_slew_hold 12 6 4 {} 1]
report_worst_slack -min

foreach {buffer new_x new_y} $buffer_moves {
  $buffer setLocation $new_x $new_y
}
puts "eco slew: [llength $moved_buffers] input port buffers moved to their pins"


repair_design -slew_margin $::env(SLEW_MARGIN) -verbose

# new and resized cells legalized and routed, with the leaf nets that gave a register away
eco_route_changed "eco slew" 6_eco_slew $masters $moved_buffers [dict keys $late_touched]
eco_finish
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
