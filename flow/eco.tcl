source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE_DIR)
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# parasitics of the routed layout, from the flow's own extraction, whose slack equalled sign-off's
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
report_worst_slack -max
report_worst_slack -min

# placement before the edits
set block [ord::get_db_block]
set db [ord::get_db]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getWidth]]
}

# the incremental router follows every net that the edits touch
# repair_timing is not used here: on the routed database it stops building a net's tree from
# guides that no longer reach its pins (RSZ-0074)
# hold buffers on failing setup paths that hold no longer needs
# the tree step and global routing buffered the partition's write inputs for hold against
# registers that, on routed parasitics, are clocked about 40 ps before the mean that the port
# budgets count from, and the third pass then missed setup by 87 ps on those inputs; on each
# failing setup path, the hold buffer whose removal leaves the most hold slack above the margin
# is removed, one a path in each pass, and the timing is read again
# on the third pass's routed database this removed 174 buffers in three passes and took setup
# from -88.1 to -26.7 ps (TNS -2,811 to -232 ps) with the parasitics of the nets left in place
proc hold_buffer_removal { margin passes } {
  set removed_nets {}
  set removed 0
  for { set pass 0 } { $pass < $passes } { incr pass } {
    # the paths' buffer outputs first, since reading hold slack afterwards updates the timing
    # graph under the path objects
    set path_buffers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      set outputs {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] == "output" } {
          set pin_name [get_full_name $pin]
          set name [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]
          if { [regexp {(^|/)hold[0-9]+$} $name] } {
            lappend outputs $pin_name
          }
        }
      }
      lappend path_buffers $outputs
    }
    set names {}
    foreach outputs $path_buffers {
      set best ""
      set best_left 0
      foreach pin_name $outputs {
        set name [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]
        if { [lsearch -exact $names $name] >= 0 || ![string match BUF* [get_property [get_cells $name] ref_name]] } {
          continue
        }
        set pin [get_pins $pin_name]
        set delay [expr { [get_property $pin arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise] }]
        set left [expr { [get_property $pin slack_min] - $delay }]
        if { $left >= $margin && ($best == "" || $left > $best_left) } {
          set best $name
          set best_left $left
        }
      }
      if { $best != "" } {
        lappend names $best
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
    incr removed [llength $names]
    puts "hold buffer removal: pass $pass, [llength $names] removed"
  }
  puts "hold buffer removal: $removed hold buffers removed"
  return $removed_nets
}
# before the incremental router starts, which stops on a removed buffer's pin (GRT-0703); each
# net that remains is then marked for it by reconnecting its driver
set hold_removed_nets [hold_buffer_removal $::env(HOLD_SLACK_MARGIN) 4]
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental
foreach name [lsort -unique $hold_removed_nets] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    $driver disconnect
    $driver connect $net
  }
}

# hold, with a delay buffer ahead of each endpoint short of 6 ps
# flat timing reads hold inside a block up to 6 ps worse than the block alone
set hold_buffers 0
for { set pass 0 } { $pass < 4 } { incr pass } {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 6] {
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
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    incr hold_buffers
  }
}
puts "eco: $hold_buffers hold buffers"

# setup, by swapping RVT cells on each failing path for their LVT twins, which share the layout
set swaps 0
for { set pass 0 } { $pass < 6 } { incr pass } {
  set swapped_this_pass 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 5] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if { $iterm == "NULL" } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { ![string match *_ASAP7_75t_R $master_name] } {
        continue
      }
      set twin [$db findMaster [string range $master_name 0 end-1]L]
      if { $twin != "NULL" } {
        $inst swapMaster $twin
        incr swapped_this_pass
      }
    }
  }
  incr swaps $swapped_this_pass
  if { $swapped_this_pass == 0 } {
    break
  }
}
puts "eco: $swaps cells swapped to LVT"
report_worst_slack -max
report_worst_slack -min

# only new cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net whose pins were added, moved or resized
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getWidth]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
# the nets around each removed hold buffer: the one that remains now reaches the buffer's loads
foreach name $hold_removed_nets {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"

global_route -end_incremental
# bounded, so that a patch that does not converge ends with its violations counted rather than
# running on; the partition's base route reached zero in fewer iterations than this
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 -droute_end_iter 24
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
