# the top's last ECO step, after the shift step: hold buffer removal on paths short of setup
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
set source_dir $::env(ECO_SOURCE_DIR)
eco_read_routed $source_dir
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
report_worst_slack -max
report_worst_slack -min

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

eco_route_changed "eco final" 6_eco_final $masters {} $nets
eco_finish
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
