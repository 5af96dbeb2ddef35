# the top's last ECO step, after the clock split (flow/eco_clock.tcl): hold buffer removal on paths
# short of setup, a buffer after each slow edge on paths short of setup, and hold buffers where the
# split's new clock arrivals leave hold short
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
set source_dir $::env(ECO_SOURCE_DIR)
eco_read_routed $source_dir
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
report_worst_slack -max
report_worst_slack -min
report_port_registers "eco final: after the clock split, flow extraction" [port_register_clock_pins] \
  [expr { 0.05 * [get_property [get_clocks clk] period] }]

# a buffer is removed only where the hold slack at its output, less its own delay, stays at or
# above hold_margin; hold_margin is the ECO steps' must-fix level (6 ps), below which they add
# buffers whatever the setup slack: the flow's extraction and sign-off read that path's hold within
# 0.5 ps of each other
proc eco_final_removal { pattern hold_margin setup_margin passes } {
  set removed_nets {}
  set removed {}
  for { set pass 0 } { $pass < $passes } { incr pass } {
    # the paths' buffer outputs first, since reading hold slack afterwards updates the timing
    # graph under the path objects
    set path_buffers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
      set outputs {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] == "output" } {
          set pin_name [get_full_name $pin]
          set name [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]
          if { [regexp $pattern $name] } {
            lappend outputs $pin_name
          }
        }
      }
      lappend path_buffers [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $outputs]
    }
    set names {}
    foreach entry $path_buffers {
      lassign $entry endpoint setup outputs
      set best ""
      set best_left 0
      set best_delay 0
      foreach pin_name $outputs {
        set name [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]
        if { [lsearch -exact $names $name] >= 0 } {
          continue
        }
        set pin [get_pins $pin_name]
        set delay [expr { [get_property $pin arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise] }]
        set left [expr { [get_property $pin slack_min] - $delay }]
        if { $left >= $hold_margin && ($best == "" || $left > $best_left) } {
          set best $name
          set best_left $left
          set best_delay $delay
        }
      }
      if { $best != "" } {
        lappend names $best
        puts [format "eco final: %s setup %.1f ps, %s removed (%.1f ps at FF), hold left about %.1f ps" \
          $endpoint $setup $best $best_delay $best_left]
      } elseif { [llength $outputs] > 0 } {
        puts [format "eco final: %s setup %.1f ps, no ECO hold buffer can go within the hold margin" $endpoint $setup]
      }
    }
    if { [llength $names] == 0 } {
      break
    }
    foreach name $names {
      set db_inst [[ord::get_db_block] findInst $name]
      foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] } {
          lappend removed_nets [$net getName]
        }
      }
    }
    remove_buffers {*}[get_cells $names]
    lappend removed {*}$names
    puts "eco final: pass $pass, [llength $names] removed"
  }
  puts "eco final: [llength $removed] hold buffers removed"
  return [list $removed $removed_nets]
}

set block [ord::get_db_block]
set masters [eco_masters]
# removed before the incremental router starts, which stops on a removed buffer's pin (GRT-0703)
lassign [eco_final_removal {(^|/)(eco_hold|eco_slew_hold)_[0-9]+$} 6.0 5.0 4] removed removed_nets
report_worst_slack -max
report_worst_slack -min
remove_fillers
global_route -start_incremental
# each net that remains is marked for the incremental router by reconnecting its driver, and is
# routed again
set nets {}
foreach name [lsort -unique $removed_nets] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    $driver disconnect
    $driver connect $net
  }
  lappend nets $name
}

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

# hold buffers where the clock split's arrivals leave hold short, to the ECO steps' 12 ps target,
# with the 6 ps must-fix level of the other steps (flow/eco_top.tcl)
eco_hold_buffers eco_final_hold 12 6 4 {} 1
report_worst_slack -max
report_worst_slack -min

eco_route_changed "eco final" 6_eco_final $masters {} $nets
eco_finish
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
