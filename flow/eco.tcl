source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE_DIR)
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics of the routed layout, from the flow's own extraction, whose slack equalled sign-off's
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}

# the flow's constraints, sourced on those parasitics
# the port budgets count from a register at the mean clock arrival, which the routed database's SDC
# fixed on the tree step's estimates: on the partition's first clock split that register was a
# split write-transpose register, and the flow read setup -14.1 ps at the write inputs' registers
# where sign-off, which finds the register afresh, read -3.4 ps
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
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
# hold buffers on failing setup paths, or on paths within a setup margin, that hold no longer needs
# the tree step and global routing buffered the partition's write inputs for hold against
# registers that, on routed parasitics, are clocked about 40 ps before the mean that the port
# budgets count from, and the third pass then missed setup by 87 ps on those inputs; on each
# failing setup path, the hold buffer whose removal leaves the most hold slack above the margin
# is removed, one a path in each pass, and the timing is read again
# on the third pass's routed database this removed 174 buffers in three passes and took setup
# from -88.1 to -26.7 ps (TNS -2,811 to -232 ps) with the parasitics of the nets left in place
proc hold_buffer_removal { margin setup_margin passes } {
  set removed_nets {}
  set removed 0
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
# paths within 5 ps of setup count as failing: the partition's fifth pass left write_data[119] at
# +0.04 ps on the flow's reading and -0.15 ps at sign-off, through three hold buffers
set hold_removed_nets [hold_buffer_removal $::env(HOLD_SLACK_MARGIN) 5 4]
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

# hold, with a delay buffer ahead of each endpoint short of the target, where setup allows
# (flow/eco_hold.tcl)
# flat timing reads hold inside a block up to 6 ps worse than the block alone; a level may set its
# own target in ::eco_hold_target, and an endpoint short of 6 ps gets its buffers whatever its setup
set hold_target 6
if { [info exists ::eco_hold_target] } {
  set hold_target $::eco_hold_target
}
source $::env(FLOW_DIR)/eco_hold.tcl
set hold_buffers [eco_hold_buffers eco_hold $hold_target 6 4 {} 1]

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

# clock sinks over the slew target
# the partition's write-transpose leaves carry 30 registers over up to 50 um, and their far sinks
# read up to 92 ps of clock slew at TT on the fourth pass (limit 60), about 7 ps below the slow
# corner's; a leaf buffer whose sinks read over 60 ps at the slow corner gets a copy on its own
# feed, and the two split the sinks by location, so that the registers keep their tree level;
# registers hung on a net of the tree's upper levels get a buffer of their own beside them instead,
# which also brings such a register, clocked a level early, nearer the mean
# this comes after the hold and setup edits, since the new clock nets have no parasitics until they
# are routed: ahead of them, on the fourth pass's database, the split registers read clocked early,
# the stage added 297 hold buffers against 90 (178 on the split registers' scan inputs), and the
# flow's extraction then read setup -10.3 ps at the write inputs' registers
set clock_nets {}
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] > 60.0 } {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      dict lappend clock_nets [[$iterm getNet] getName] $iterm
    }
  }
}
set clock_edits 0
set copy_index 0
set clock_touched {}
foreach {net_name hot_iterms} $clock_nets {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver_inst [$driver getInst]
  set master [$db findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set sinks {}
  set block_sink 0
  set leaf [expr { [lsearch -exact $::env(CTS_BUF_LIST) [[$driver_inst getMaster] getName]] >= 0 }]
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] == $driver_inst } {
      continue
    }
    lappend sinks $iterm
    set sink_master [[$iterm getInst] getMaster]
    if { [$sink_master isBlock] } {
      set block_sink 1
    }
    if { [lsearch -exact $::env(CTS_BUF_LIST) [$sink_master getName]] >= 0 || [string match ICG* [$sink_master getName]] } {
      set leaf 0
    }
  }
  # macro and partition clock pins are balanced by the tree step alone
  if { $block_sink } {
    continue
  }
  if { $leaf } {
    # two groups by location, seeded with the sink furthest from the driver and the one furthest from that
    lassign [$driver_inst getLocation] x0 y0
    set seed_a ""
    set seed_b ""
    foreach {seed from_x from_y} [list a $x0 $y0 b {} {}] {
      if { $seed == "b" } {
        lassign [[$seed_a getInst] getLocation] from_x from_y
      }
      set far -1
      foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr { abs($x - $from_x) + abs($y - $from_y) }]
        if { $distance > $far } {
          set far $distance
          set seed_$seed $iterm
        }
      }
    }
    lassign [[$seed_a getInst] getLocation] ax ay
    lassign [[$seed_b getInst] getLocation] bx by
    for { set round 0 } { $round < 8 } { incr round } {
      set group_a {}
      set group_b {}
      foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        if { abs($x - $ax) + abs($y - $ay) <= abs($x - $bx) + abs($y - $by) } {
          lappend group_a $iterm
        } else {
          lappend group_b $iterm
        }
      }
      foreach group {a b} {
        set sum_x 0
        set sum_y 0
        foreach iterm [set group_$group] {
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set count [llength [set group_$group]]
        if { $count > 0 } {
          set ${group}x [expr { $sum_x / $count }]
          set ${group}y [expr { $sum_y / $count }]
        }
      }
    }
    set moved $group_b
    set driver_inst_location [list $ax $ay]
    set copy_location [list $bx $by]
  } else {
    set moved $hot_iterms
    set sum_x 0
    set sum_y 0
    foreach iterm $moved {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set driver_inst_location {}
    set copy_location [list [expr { $sum_x / [llength $moved] }] [expr { $sum_y / [llength $moved] }]]
  }
  if { [llength $moved] == 0 || ($leaf && [llength $moved] == [llength $sinks]) } {
    continue
  }

  # names that an earlier run of the stage on this database has not taken
  while { [$block findInst eco_clock_$copy_index] != "NULL" || [$block findNet eco_clock_net_$copy_index] != "NULL" } {
    incr copy_index
  }
  set copy [odb::dbInst_create $block $master eco_clock_$copy_index]
  set copy_net [odb::dbNet_create $block eco_clock_net_$copy_index]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  if { $leaf } {
    [$copy findITerm A] connect [[$driver_inst findITerm A] getNet]
    $driver_inst setLocation {*}$driver_inst_location
  } else {
    [$copy findITerm A] connect $net
  }
  $copy setLocation {*}$copy_location
  $copy setPlacementStatus PLACED
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  dict set clock_touched $net_name 1
  puts [format "eco: clock net %s, %s, %d of %d sinks moved to eco_clock_%d" $net_name \
    [expr { $leaf ? "leaf split" : "registers buffered" }] [llength $moved] [llength $sinks] $copy_index]
  incr clock_edits
  incr copy_index
}
puts "eco: $clock_edits clock nets split or buffered"

# only new and moved cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [$inst getLocation] && [$inst getPlacementStatus] == "PLACED" } {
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
# the nets around each removed hold buffer, where the one that remains now reaches the buffer's
# loads, and the clock nets that gave sinks away
foreach name [concat $hold_removed_nets [dict keys $clock_touched]] {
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
