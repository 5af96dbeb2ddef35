set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock input of a tree buffer or clock gate
proc input_net { inst } {
  set clock [$inst findITerm CLK]
  if { $clock != "NULL" } {
    return [$clock getNet]
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the clock port reached through tree buffers alone, so behind no clock gate, or nothing
proc ungated_clock_port { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [lsearch -exact $::env(CTS_BUF_LIST) [[[$driver getInst] getMaster] getName]] < 0 } {
      return ""
    }
    set net [input_net [$driver getInst]]
  }
  if { $net == "NULL" } {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc late_arrival { pin_name } {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc driver_inst { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return NULL
  }
  return [$driver getInst]
}

# tree buffers above each register, and whether a clock gate is among them
proc clock_ancestors { net } {
  set ancestors {}
  set gated 0
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set inst [driver_inst $net]
    if { $inst == "NULL" } {
      break
    }
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set gated 1
    }
    lappend ancestors [$inst getName]
    set net [input_net $inst]
  }
  return [list $gated $ancestors]
}

proc register_means { } {
  set all_total 0.0
  set all_count 0
  set ungated_total 0.0
  set ungated_count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set all_total [expr { $all_total + $arrival }]
    incr all_count
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net != "NULL" && ![lindex [clock_ancestors $net] 0] } {
      set ungated_total [expr { $ungated_total + $arrival }]
      incr ungated_count
    }
  }
  return [list [expr { $all_total / $all_count }] [expr { $ungated_total / max(1, $ungated_count) }]]
}

# leaf drivers at their sinks
# the tree builder puts the buffers of a small gated tree at the tap points of its H-tree, which left
# sinks up to 35 um from their driver and 85 ps of clock slew at TT behind the word gates, so each
# tree buffer that drives registers alone is moved to the centre of its sinks
# splitting each leaf into groups of 30 um, each with a copy of its driver, was tried here: the copies
# loaded the gated trees' upper nets (101 fF and 122 ps of slew at SS on one), the write transpose's
# registers came 40 ps later than the rest, and setup at global routing fell from +22.6 to -47.5 ps
set moved 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [driver_inst $net]
  if { $driver == "NULL" || [lsearch -exact $::env(CTS_BUF_LIST) [[$driver getMaster] getName]] < 0 } {
    continue
  }
  set sinks 0
  set sum_x 0
  set sum_y 0
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { $inst == $driver } {
      continue
    }
    if { [lsearch -exact $::env(CTS_BUF_LIST) [[$inst getMaster] getName]] >= 0 || [string match ICG* [[$inst getMaster] getName]] } {
      set leaf 0
      break
    }
    lassign [$inst getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
    incr sinks
  }
  if { !$leaf || $sinks == 0 } {
    continue
  }
  set centre_x [expr { $sum_x / $sinks }]
  set centre_y [expr { $sum_y / $sinks }]
  lassign [$driver getLocation] x y
  if { abs($x - $centre_x) + abs($y - $centre_y) > 5 * $dbu } {
    $driver setLocation $centre_x $centre_y
    incr moved
  }
}
puts "leaf drivers: $moved moved to the centre of their sinks"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc bypass_buffer { name } {
  set buffer [[ord::get_db_block] findInst $name]
  set upstream [input_net $buffer]
  set downstream [[$buffer findITerm Y] getNet]
  foreach iterm [$downstream getITerms] {
    if { [$iterm getInst] != $buffer } {
      $iterm connect $upstream
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $downstream
  estimate_parasitics -placement
}

# ungated trunk trimmed to the mean
# the tree builder delays the ungated registers to the latest gated branch, which puts the port
# registers well after the mean that the port budgets count from, so its delay buffers on the
# ungated trunk alone are bypassed one at a time while that leaves the ungated mean above the mean
set gated_ancestors {}
set ungated_ancestors {}
set register_count {}
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net == "NULL" } {
    continue
  }
  lassign [clock_ancestors $net] gated ancestors
  foreach name $ancestors {
    dict incr register_count $name
    if { $gated } {
      dict set gated_ancestors $name 1
    } else {
      dict set ungated_ancestors $name 1
    }
  }
}
# the tree builder names a delay buffer that it places inside a module with the module's path
# (u_fetch_crossbar/delaybuf_36_clk), so the names are matched after any path
set trunk_delays {}
foreach name [dict keys $ungated_ancestors] {
  if { [regexp {(^|/)delaybuf_[0-9]+_} $name] && ![dict exists $gated_ancestors $name] } {
    lappend trunk_delays $name
  }
}
lassign [register_means] register_mean ungated_mean
puts [format "ungated trunk: mean %.1f ps, ungated registers %.1f ps, %d delay buffers of its own" \
  $register_mean $ungated_mean [llength $trunk_delays]]
foreach name $trunk_delays {
  if { $ungated_mean - $register_mean < $::env(UNGATED_TRUNK_TOLERANCE) } {
    break
  }
  bypass_buffer $name
  lassign [register_means] register_mean ungated_mean
  puts [format "ungated trunk: %s bypassed, mean %.1f ps, ungated registers %.1f ps" $name $register_mean $ungated_mean]
}

# registers balanced to the hardened blocks' mean sink arrival
# the tree builder balances the registers to a block's longest internal path, which puts them after
# the block's mean, so each delay buffer above the registers alone is bypassed while the registers
# below it stay later than the block mean, the buffers above most registers first; a test on the
# mean of all registers instead took the ungated registers 110 ps below it and left the gated ones
if { [env_var_exists_and_non_empty BLOCK_CLOCK_LATENCY] } {
  lassign $::env(BLOCK_CLOCK_LATENCY) block_master block_latency
  set block_total 0.0
  set block_count 0
  set block_ancestors {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $block_master } {
      continue
    }
    set iterm [$inst findITerm clk]
    set block_total [expr { $block_total + [late_arrival [$inst getName]/clk] + $block_latency }]
    incr block_count
    foreach name [lindex [clock_ancestors [$iterm getNet]] 1] {
      dict set block_ancestors $name 1
    }
  }
  set block_mean [expr { $block_total / $block_count }]

  set registers_below {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach name [lindex [clock_ancestors $net] 1] {
      dict lappend registers_below $name $pin
    }
  }
  set register_delays {}
  foreach {name count} [lsort -integer -decreasing -stride 2 -index 1 $register_count] {
    if { [regexp {(^|/)delaybuf_[0-9]+_} $name] && ![dict exists $block_ancestors $name] } {
      lappend register_delays $name
    }
  }
  puts [format "block balance: block sinks %.1f ps, registers %.1f ps, %d delay buffers above registers alone" \
    $block_mean $register_mean [llength $register_delays]]
  foreach name $register_delays {
    if { [$block findInst $name] == "NULL" } {
      continue
    }
    set total 0.0
    foreach pin [dict get $registers_below $name] {
      set total [expr { $total + [get_property $pin arrival_max_rise] }]
    }
    set below_mean [expr { $total / [llength [dict get $registers_below $name]] }]
    if { $below_mean - $block_mean < $::env(UNGATED_TRUNK_TOLERANCE) } {
      continue
    }
    bypass_buffer $name
    puts [format "block balance: %s bypassed, %d registers below it at %.1f ps before" $name \
      [llength [dict get $registers_below $name]] $below_mean]
  }
  lassign [register_means] register_mean ungated_mean
  puts [format "block balance: registers %.1f ps" $register_mean]
}

lassign [register_means] register_mean ungated_mean
set target [expr { $register_mean - $::env(REGISTER_TREE_LEAD) }]

# leaf buffers of the ungated register tree
set leaf_buffers {}
# a buffer that feeds a hardened block's clock pin is no leaf, since the block's tree lies below it
foreach pin [all_registers -clock_pins] {
  set db_pin [sta::sta_to_db_pin $pin]
  set net [$db_pin getNet]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 || [[[$db_pin getInst] getMaster] isBlock] } {
    continue
  }
  set driver [$net getFirstOutput]
  set port [ungated_clock_port $net]
  if { $driver != "NULL" && $port != "" } {
    dict set leaf_buffers [[$driver getInst] getName] $port
  }
}
if { [dict size $leaf_buffers] == 0 } {
  error "register tree: no leaf buffers found"
}

# macro clock pins on the register tree
# each pin gets a buffer of its own beside its feed, first the net above the nearest leaf buffer and then
# each net further up the ungated tree until the pin is clocked the lead ahead of the registers' mean,
# which eases the macros' 50 ps input hold and their read paths alike
set macro_clock_pins {}
foreach entry $::register_tree_macro_pins {
  lassign $entry inst_name pin_name port
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  dict for {buffer_name buffer_port} $leaf_buffers {
    if { $port != "" && $buffer_port != $port } {
      continue
    }
    set buffer [$block findInst $buffer_name]
    lassign [$buffer getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest == "" || $distance < $nearest_distance } {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set branch_name "register_tree_[regsub -all / $inst_name _]_$pin_name"
  set branch [odb::dbInst_create $block [$nearest getMaster] $branch_name]
  set branch_net [odb::dbNet_create $block "${branch_name}_clk"]
  $branch_net setSigType CLOCK
  [$branch findITerm Y] connect $branch_net
  $iterm connect $branch_net

  # beside the macro pin, so that the long wire is the branch's input and the pin sees the
  # buffer's own slew; placed at its feed's driver, the branch drove 88 to 164 um of wire and
  # the macro pins saw 73 ps of slew at TT
  $branch setLocation [expr { int($pin_x) }] [expr { int($pin_y) }]
  $branch setPlacementStatus PLACED

  # the feed whose arrival comes nearest the target, since one tree level can span 250 ps
  set feed [input_net $nearest]
  set best_feed $feed
  set best_error {}
  while { $feed != "NULL" } {
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect $feed
    estimate_parasitics -placement
    set arrival [late_arrival $inst_name/$pin_name]
    set error [expr { abs($arrival - $target) }]
    if { $best_error == "" || $error < $best_error } {
      set best_feed $feed
      set best_error $error
    }
    set driver [driver_inst $feed]
    if { $arrival <= $target || $driver == "NULL" } {
      break
    }
    set feed [input_net $driver]
  }
  [$branch findITerm A] disconnect
  [$branch findITerm A] connect $best_feed
  estimate_parasitics -placement
  lappend macro_clock_pins $inst_name/$pin_name
}

foreach pin_name $macro_clock_pins {
  puts [format "register tree: %s at %.1f ps, registers' mean %.1f ps" $pin_name [late_arrival $pin_name] $register_mean]
}
global_connect
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_skew

# repair after the tree
# the top's gated write registers sit up to 100 ps after the mean that its port budgets count from,
# so its 1,100 write inputs need hold buffers beyond the resizer's default cap of 20% of the cells
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
