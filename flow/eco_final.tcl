# the top's last ECO step, on the chain's result: hold buffer removal on paths short of setup, hold
# delay moved off segments that a short setup path shares with its hold path, a buffer after each
# slow edge on paths short of setup, and hold buffers where hold is still short
#
# hold buffer removal
# the eighth try's ECO stage put two hold buffers (BUFx2, 41.5 and 43.4 ps at SS) ahead of the
# table's read address u_table_ram_0/raddr_in[1], which the flow then read about 10 ps short of
# hold; with the stage's clock splits and the later steps, that path came out at setup -3.2 ps on
# the flow's extraction and -5.8 ps at sign-off (func and bist at SS), with hold +27.4 ps at FF on
# the flow's extraction and +26.9 ps at sign-off; on each path within the setup margin on the
# flow's constraints, the ECO hold buffer whose removal leaves the most hold slack at or above the
# hold margin is removed, one a path in each pass, and the timing is read again
# only the buffers of the steps that timed the flow's constraints (flow/eco.tcl and
# flow/eco_slew.tcl) are candidates: the shift step's buffers answer hold under shift's own
# constraints, which this session does not read
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/route_retry.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/eco_hold.tcl
source $::env(FLOW_DIR)/port_registers.tcl
source $::env(FLOW_DIR)/eco_removal.tcl
set source_dir $::env(ECO_SOURCE_DIR)
eco_read_routed $source_dir
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
report_worst_slack -max
report_worst_slack -min
report_port_registers "eco final: before the step, flow extraction" [port_register_clock_pins] \
  [expr { 0.05 * [get_property [get_clocks clk] period] }]


set block [ord::get_db_block]
set masters [eco_masters]
# removed before the incremental router starts, which stops on a removed buffer's pin (GRT-0703)
lassign [eco_hold_removal {(^|/)(eco_hold|eco_slew_hold)_[0-9]+$} 6.0 5.0 4] removed removed_nets

# hold delay moved off a shared segment
# on the ninth try's clock split result, sign-off read setup -23.0 ps at SS at u_table_ram_0/raddr_in[1]
# (fetch_prim[1], ten stages), behind three hold buffers at the pin (43 ps at FF, 93 ps at SS),
# while that pin's hold came from another input, fetch_valid, whose path joins the first at a gate
# a few stages before the pin: a buffer on the shared segment delays both paths, at SS about 2.2
# times its delay at FF; the same held for u_table_ram_0/raddr_in[0] and [2] to [6] (setup -10 to
# -15 ps on the flow's extraction), where no buffer could go within the hold margin
# so on a path still short of setup whose worst hold path shares its last stages, the ECO hold
# buffers on that shared segment are removed, nearest the endpoint first, until their delay at SS
# covers the setup miss and a margin, whatever the hold slack left; hold is then restored on the
# short path's own branch (eco_branch_hold_buffers below), and the endpoint hold buffers of the
# other steps' kind (flow/eco_hold.tcl) take what that leaves
proc path_pin_names { path } {
  set names {}
  foreach point [get_property $path points] {
    lappend names [get_full_name [get_property $point pin]]
  }
  return $names
}
# each path's pins are read before the next search, which frees the path objects of the last one
proc shared_tail { endpoint } {
  set max_path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
  if { $max_path == "" } {
    return [list {} {}]
  }
  set max_pins [path_pin_names $max_path]
  set min_path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
  if { $min_path == "" } {
    return [list {} {}]
  }
  set min_pins [path_pin_names $min_path]
  set i [expr { [llength $max_pins] - 1 }]
  set j [expr { [llength $min_pins] - 1 }]
  set tail {}
  while { $i >= 0 && $j >= 0 && [lindex $max_pins $i] == [lindex $min_pins $j] } {
    set tail [linsert $tail 0 [lindex $max_pins $i]]
    incr i -1
    incr j -1
  }
  # the short path's own pin just before the shared segment: an input pin of the gate where the
  # two paths join
  set branch ""
  if { $j >= 0 && $i >= 0 } {
    set pin [get_pins -quiet [lindex $min_pins $j]]
    if { $pin != "" && [get_property $pin direction] == "input" && ![get_property $pin is_clock] } {
      set branch [lindex $min_pins $j]
    }
  }
  return [list $tail $branch]
}
proc eco_shared_removal { pattern setup_target margin } {
  set names {}
  set nets {}
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_target] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach entry $endpoints {
    lassign $entry endpoint slack
    lassign [shared_tail [get_pins $endpoint]] tail branch
    if { $branch == "" } {
      puts [format "eco final: %s setup %.1f ps, its hold path shares no segment that ends on a branch" $endpoint $slack]
      continue
    }
    set need [expr { $setup_target + $margin - $slack }]
    set gained 0.0
    foreach pin_name [lreverse $tail] {
      if { $gained >= $need } {
        break
      }
      set slash [string last / $pin_name]
      set name [string range $pin_name 0 [expr { $slash - 1 }]]
      if { ![regexp $pattern $name] || [string range $pin_name [expr { $slash + 1 }] end] != "Y" || [lsearch -exact $names $name] >= 0 } {
        continue
      }
      set delay [expr { [get_property [get_pins $pin_name] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise] }]
      lappend names $name
      set gained [expr { $gained + $delay }]
      puts [format "eco final: %s setup %.1f ps, %s on the segment shared with its hold path removed (%.1f ps at SS), its hold to be restored at %s" \
        $endpoint $slack $name $delay $branch]
    }
  }
  if { [llength $names] == 0 } {
    return [list {} {}]
  }
  set block [ord::get_db_block]
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        lappend nets [$net getName]
      }
    }
  }
  remove_buffers {*}[get_cells $names]
  puts "eco final: [llength $names] hold buffers removed from segments shared with hold paths"
  return [list $names $nets]
}
lassign [eco_shared_removal {(^|/)(eco_hold|eco_slew_hold)_[0-9]+$} 5.0 5.0] shared_removed shared_nets
lappend removed {*}$shared_removed
lappend removed_nets {*}$shared_nets
report_worst_slack -max
report_worst_slack -min
remove_fillers
global_route -start_incremental
set nets [eco_mark_nets $removed_nets]

# a buffer after each slow edge on paths short of setup
# on the ninth try, sign-off's two worst setup misses in func at SS each had one slow edge on the
# path: an AOI21x1 of the release queue driving 15.8 fF of wire to release_entry_valid[0] (209 ps
# of slew, 85 ps of delay, and 44 ps of setup time at the register behind that edge), and the QN
# of the scan flop lookup_prim[2] driving 18.2 fF (239 ps of slew, 153 ps); on each path within
# target of setup on the flow's constraints, the driver with the slowest output edge above
# slew_floor gets a buffer beside it that takes all its loads, one a net
proc eco_setup_edges { target slew_floor cell } {
  set drivers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    set worst_pin ""
    set worst_slew $slew_floor
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output" || [sta::sta_to_db_pin $pin] == "NULL" } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { [string is double -strict $slew] && $slew > $worst_slew } {
        set worst_pin [get_full_name $pin]
        set worst_slew $slew
      }
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    if { $worst_pin == "" } {
      puts [format "eco final: %s setup %.1f ps, no edge slower than %.0f ps" $endpoint [get_property $path slack] $slew_floor]
    } elseif { ![dict exists $drivers $worst_pin] } {
      dict set drivers $worst_pin [list $worst_slew $endpoint [get_property $path slack]]
    }
  }
  set inserted 0
  dict for {pin_name entry} $drivers {
    lassign $entry slew endpoint slack
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_setup_$inserted -net_name eco_setup_net_$inserted
    puts [format "eco final: %s setup %.1f ps, %s (%.0f ps slew) buffered by eco_setup_%d" \
      $endpoint $slack $pin_name $slew $inserted]
    incr inserted
  }
  puts "eco final: $inserted setup buffers"
  return $inserted
}
eco_setup_edges 10.0 100.0 BUFx6f_ASAP7_75t_L
report_worst_slack -max

# hold on the short path's own branch
# an endpoint short of the hold target whose setup slack is within setup_limit gets a buffer ahead of
# the branch pin where its worst hold path joins its worst setup path, when that pin's own setup
# slack, less cost for the buffer at SS, stays at or above floor; in passes, with the timing read
# again between them, since the next worst hold path may join elsewhere
proc eco_branch_hold_buffers { prefix target setup_limit cost floor passes } {
  set inserted 0
  for { set pass 0 } { $pass < $passes } { incr pass } {
    set short {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
      lappend short [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set branches {}
    foreach entry $short {
      lassign $entry endpoint hold
      set setup [get_property [get_pins $endpoint] slack_max]
      if { ![string is double -strict $setup] || $setup >= $setup_limit } {
        continue
      }
      lassign [shared_tail [get_pins $endpoint]] tail branch
      if { $branch == "" || [dict exists $branches $branch] } {
        continue
      }
      set branch_setup [get_property [get_pins $branch] slack_max]
      if { ![string is double -strict $branch_setup] || $branch_setup - $cost < $floor } {
        puts [format "$prefix: %s hold %.1f ps, setup %.1f ps, branch %s has %s ps of setup" $endpoint $hold $setup $branch $branch_setup]
        continue
      }
      dict set branches $branch [list $endpoint $hold $setup $branch_setup]
    }
    if { [dict size $branches] == 0 } {
      break
    }
    dict for {branch entry} $branches {
      lassign $entry endpoint hold setup branch_setup
      set iterm [sta::sta_to_db_pin [get_pins $branch]]
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $branch] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
      puts [format "$prefix: %s hold %.1f ps, setup %.1f ps: buffer %s_%d at %s (%.1f ps of setup there)" \
        $endpoint $hold $setup $prefix $inserted $branch $branch_setup]
      incr inserted
    }
    puts "$prefix: pass $pass, [dict size $branches] branch buffers"
  }
  puts "$prefix: $inserted branch hold buffers"
  return $inserted
}
eco_branch_hold_buffers eco_branch_hold 12 40 50 10 6
report_worst_slack -max
report_worst_slack -min

# hold buffers where hold is still short, to the ECO steps' 12 ps target,
# with the 6 ps must-fix level of the other steps (flow/eco_top.tcl)
eco_hold_buffers eco_final_hold 12 6 4 {} 1
report_worst_slack -max
report_worst_slack -min

eco_route_changed "eco final" 6_eco_final $masters {} $nets
eco_finish
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
