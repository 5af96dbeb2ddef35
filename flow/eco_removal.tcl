# hold buffer removal on paths short of setup, shared by the last ECO step of each level
# (flow/eco_final.tcl at the top, flow/eco_bank_final.tcl at the partition)
#
# on each path within setup_margin of setup, the buffer named by pattern whose removal leaves the
# most hold slack is removed, one a path in each pass, and the timing is read again; a buffer is
# removed only where the hold slack at its output, less its own delay, stays at or above
# hold_margin; with from_inputs set, only paths that start at an input port count
# the top passes the ECO steps' must-fix level (6 ps), below which they add buffers whatever the
# setup slack: the flow's extraction and sign-off read that path's hold within 0.5 ps of each other
proc eco_hold_removal { pattern hold_margin setup_margin passes {label "eco final"} {from_inputs 0} } {
  set removed_nets {}
  set removed {}
  for { set pass 0 } { $pass < $passes } { incr pass } {
    # the paths' buffer outputs first, since reading hold slack afterwards updates the timing
    # graph under the path objects
    set path_buffers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
      if { $from_inputs && [get_ports -quiet [get_full_name [get_property $path startpoint]]] == "" } {
        continue
      }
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
        puts [format "$label: %s setup %.1f ps, %s removed (%.1f ps at FF), hold left about %.1f ps" \
          $endpoint $setup $best $best_delay $best_left]
      } elseif { [llength $outputs] > 0 } {
        puts [format "$label: %s setup %.1f ps, no ECO hold buffer can go within the hold margin" $endpoint $setup]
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
    puts "$label: pass $pass, [llength $names] removed"
  }
  puts "$label: [llength $removed] hold buffers removed"
  return [list $removed $removed_nets]
}

# after global_route -start_incremental, each net left by the removed buffers is marked for the
# incremental router by reconnecting its driver, and is routed again; returns the nets that remain
proc eco_mark_nets { removed_nets } {
  set block [ord::get_db_block]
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
  return $nets
}
