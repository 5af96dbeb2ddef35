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
set source_dir $::env(ECO_SOURCE_DIR)
read_db $source_dir/6_final.odb
# the flow's cell list, which the ORFS steps apply when they load a design and this script must
# apply itself: the first trial, without it, buffered with HB1xp67
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
# the flow's constraints, sourced on the extracted parasitics as in the ECO stage
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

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

# hold on the ECO stage's extracted parasitics
# the ECO stage's clock split comes after its hold edits and hangs some registers a level lower,
# so hold is read again here, where every net but this step's own has its routed parasitics
set hold_buffers 0
for { set pass 0 } { $pass < 4 } { incr pass } {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 12] {
    lappend endpoints [get_property $path endpoint]
  }
  if { [llength $endpoints] == 0 } {
    break
  }
  foreach endpoint [lsort -unique $endpoints] {
    set iterm [sta::sta_to_db_pin $endpoint]
    if { $iterm == "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $endpoint -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_slew_hold_$hold_buffers -net_name eco_slew_hold_net_$hold_buffers
    incr hold_buffers
  }
}
puts "eco slew: $hold_buffers hold buffers"
report_worst_slack -min

foreach {buffer new_x new_y} $buffer_moves {
  $buffer setLocation $new_x $new_y
}
puts "eco slew: [llength $moved_buffers] input port buffers moved to their pins"


repair_design -slew_margin $::env(SLEW_MARGIN) -verbose

# new and resized cells are legalized around the cells that stay
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName] && [lsearch -exact $moved_buffers $inst] < 0 } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco slew: [llength $changed] cells added or resized"
foreach inst $changed {
  puts "eco slew:   [$inst getName] [[$inst getMaster] getName]"
}
if { [llength $changed] == 0 } {
  # nothing to route again; the database is written unchanged but for the fillers
  global_route -end_incremental
} else {
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco slew: [dict size $touched] nets rerouted"
  global_route -end_incremental
  # a pin without access point (DRT-1231) lists its net and stops this step, which make then runs
  # again (flow/route_retry.tcl)
  detailed_route_listing "eco slew" $::env(RESULTS_DIR)/6_eco_slew_reroute_nets.txt \
    -output_drc $::env(REPORTS_DIR)/6_eco_slew_drc.rpt -verbose 1 -droute_end_iter 24
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
