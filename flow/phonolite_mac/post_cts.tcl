# upper tree nets whose loads' arrival spreads by more than TREE_SPLIT_SPREAD ps get a copy of their
# driver for the late loads, ahead of the shared steps, which then balance the tree as split
# (flow/tree_split.tcl)
source $::env(FLOW_DIR)/tree_split.tcl
tree_split $::env(TREE_SPLIT_SPREAD) 3

# the shared clock tree steps and their repair, with the register domain's chain left out of the
# repair constraints until its shift clock is balanced below
set ::shift_clock_pending 1
source $::env(FLOW_DIR)/post_cts.tcl

# shift clock input of the register domain's clock multiplexer
# the tree builder balances the multiplexer's clk input as a sink of clk, and put a chain of delay
# buffers ahead of it: in the second routed try clk reached that input 311 ps after clk's mean at
# SS, so in shift, where the register domain runs on clk, the domain sat far after the mean (port
# skew 389 ps and hold -489 ps on its chain at sign-off); on that try's tree this step bypassed 28
# buffers and left the domain 3 ps after the mean
# the delay buffers that feed that input alone are bypassed one at a time, nearest the pin first,
# while the domain's registers in shift would stay later than clk's mean, once the shared steps
# and their repair are done; the register domain's chain is then timed and repaired for hold
proc register_domain_root { pin mux } {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set inst [driver_inst $net]
    if { $inst == "NULL" } {
      return 0
    }
    if { [$inst getName] == $mux } {
      return 1
    }
    set net [input_net $inst]
  }
  return 0
}
lassign $::env(SHIFT_CLOCK_MUX) mux_name shift_pin func_pin
set mux [$block findInst $mux_name]
if { $mux == "NULL" } {
  error "shift clock: no instance $mux_name"
}
proc shift_clock_means { mux_name shift_pin func_pin } {
  set clk_total 0.0
  set clk_count 0
  set domain_total 0.0
  set domain_count 0
  foreach pin [all_registers -clock_pins] {
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [register_domain_root $pin $mux_name] } {
      set domain_total [expr { $domain_total + $arrival }]
      incr domain_count
    } else {
      set clk_total [expr { $clk_total + $arrival }]
      incr clk_count
    }
  }
  if { $domain_count == 0 || $clk_count == 0 } {
    error "shift clock: $domain_count registers behind $mux_name, $clk_count others"
  }
  set shift_arrival [get_property [get_pins $mux_name/$shift_pin] arrival_max_rise]
  set func_arrival [get_property [get_pins $mux_name/$func_pin] arrival_max_rise]
  return [list [expr { $clk_total / $clk_count }] \
    [expr { $domain_total / $domain_count - $func_arrival + $shift_arrival }] $domain_count]
}
lassign [shift_clock_means $mux_name $shift_pin $func_pin] clk_mean shift_mean domain_count
puts [format "shift clock: clk registers %.1f ps, %d register-domain registers in shift %.1f ps" \
  $clk_mean $domain_count $shift_mean]
# the delay buffer nearest the multiplexer's shift input on the chain that feeds that input alone,
# looking past other buffers: the seventh try's placement repair put a wire buffer
# (u_reg_clock_mux/wire6816, BUFx10) between the chain and the pin, where this step stopped without
# bypassing any of the 25 delay buffers that feed that input alone, and left the domain 472 ps
# after clk's mean in shift
proc shift_delay_buffer { mux shift_pin } {
  set feed [[$mux findITerm $shift_pin] getNet]
  while { $feed != "NULL" } {
    set driver [driver_inst $feed]
    if { $driver == "NULL" || [llength [$feed getITerms]] != 2 } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [lsearch -exact $::env(CTS_BUF_LIST) $master] >= 0 || [string match *delaybuf* [$driver getName]] } {
      return [$driver getName]
    }
    if { ![string match BUF* $master] } {
      return ""
    }
    set feed [input_net $driver]
  }
  return ""
}
set bypassed 0
while { $shift_mean - $clk_mean >= $::env(UNGATED_TRUNK_TOLERANCE) } {
  set name [shift_delay_buffer $mux $shift_pin]
  if { $name == "" } {
    break
  }
  bypass_buffer $name
  incr bypassed
  lassign [shift_clock_means $mux_name $shift_pin $func_pin] clk_mean shift_mean domain_count
}
puts [format "shift clock: %d buffers bypassed, register domain in shift %.1f ps, clk registers %.1f ps" \
  $bypassed $shift_mean $clk_mean]

# late port register subtrees fed from higher in the tree (flow/port_leaf_lift.tcl), ahead of the
# port register moves below, which then take the registers that remain beyond the tolerance
source $::env(FLOW_DIR)/port_registers.tcl
source $::env(FLOW_DIR)/port_leaf_lift.tcl
port_leaf_lift [expr { 0.05 * [get_property [get_clocks clk] period] - $::env(PORT_SKEW_MARGIN) }] \
  $::env(LEAF_LIFT_ROUNDS)

# port registers moved to a nearer leaf
# sign-off holds the clk registers on port paths within 5% of the period (44.4 ps) of their mean at
# every corner; on the seventh try one of 1,647, u_fetch_crossbar/fetch_rsp_valid, sat 48.6 ps after
# that mean at SS on a south-edge leaf that the tree reached through about 150 ps of wire, so each
# such register more than the port tolerance from the mean is tried on the nearest leaves within
# reach whose registers sit inside the tolerance, and kept on the one that brings it nearest the
# mean; an own buffer for each late register,
# fed from above its leaf, was tried on the routed seventh try and loaded that upper net to 184 ps
# of slew
# the port registers are those that the functional inputs reach and those that reach the functional
# outputs; scan and test controls, resets and the register port (timed to reg_clk) are left out
proc port_register_pins { } {
  set other_ports {clk reg_clk scan_in* scan_out* scan_en scan_mode bist_mode rst_n reg_rst_n reg_req reg_write
    reg_addr* reg_wdata* bist_start reg_ack reg_rdata* bist_done bist_fail}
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
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    dict set clock_pins [[$iterm getInst] getName] $pin
  }
  set port_pins {}
  foreach pin [concat [get_fanout -from $port_inputs -flat -endpoints_only] \
                 [get_fanin -to $port_outputs -flat -startpoints_only]] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [[$iterm getMTerm] getName] in {SI SE} } {
      continue
    }
    set name [[$iterm getInst] getName]
    if { [dict exists $clock_pins $name] } {
      dict set port_pins $name [dict get $clock_pins $name]
    }
  }
  return $port_pins
}
proc port_register_mean { port_pins } {
  set total 0.0
  dict for {name pin} $port_pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [dict size $port_pins] }]
}

set port_pins [port_register_pins]
if { [dict size $port_pins] == 0 } {
  error "port registers: none found"
}
set port_mean [port_register_mean $port_pins]
set port_tolerance [expr { 0.05 * [get_property [get_clocks clk] period] - $::env(PORT_SKEW_MARGIN) }]
puts [format "port registers: %d, mean %.1f ps, tolerance %.1f ps" [dict size $port_pins] $port_mean $port_tolerance]

# ungated clk leaves that drive registers alone, with their sinks' mean arrival
set register_clock_ids {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm != "NULL" && ![[[$iterm getInst] getMaster] isBlock] } {
    dict set register_clock_ids [$iterm getId] 1
  }
}
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver [driver_inst $net]
  if { $driver == "NULL" || [lsearch -exact $::env(CTS_BUF_LIST) [[$driver getMaster] getName]] < 0 } {
    continue
  }
  if { [ungated_clock_port $net] != "clk" } {
    continue
  }
  set total 0.0
  set count 0
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { $inst == $driver } {
      continue
    }
    if { ![dict exists $register_clock_ids [$iterm getId]] } {
      set leaf 0
      break
    }
    set total [expr { $total + [late_arrival [$inst getName]/CLK] }]
    incr count
  }
  if { $leaf && $count > 0 } {
    lassign [$driver getLocation] x y
    dict set leaves [$net getName] [list $x $y [expr { $total / $count }]]
  }
}

# furthest from the mean first, and a few added sinks a leaf, since on the partition's tree the
# placement parasitics put 39 registers of three leaves beyond the tolerance and all would have
# gone to three leaves
set port_outliers {}
dict for {name pin} $port_pins {
  set arrival [get_property $pin arrival_max_rise]
  if { abs($arrival - $port_mean) > $port_tolerance } {
    lappend port_outliers [list $name $pin $arrival [expr { abs($arrival - $port_mean) }]]
  }
}
set port_moved 0
set leaf_added {}
foreach outlier [lsort -real -decreasing -index 3 $port_outliers] {
  lassign $outlier name pin arrival
  set iterm [sta::sta_to_db_pin $pin]
  set own_net [$iterm getNet]
  if { $own_net == "NULL" || [ungated_clock_port $own_net] != "clk" } {
    puts [format "port registers: %s at %.1f ps left, its clock is gated or comes from elsewhere" $name $arrival]
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set candidates {}
  dict for {leaf_name entry} $leaves {
    lassign $entry leaf_x leaf_y leaf_arrival
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance > $::env(PORT_LEAF_REACH) * $dbu || $leaf_name == [$own_net getName]
         || $leaf_arrival < $port_mean - $port_tolerance
         || $leaf_arrival > $port_mean + $port_tolerance - $::env(PORT_LEAF_MARGIN)
         || ([dict exists $leaf_added $leaf_name] && [dict get $leaf_added $leaf_name] >= $::env(PORT_LEAF_ADDED)) } {
      continue
    }
    lappend candidates [list $leaf_name $distance]
  }

  # the nearest few tried in turn, since the wire to a far leaf adds its own delay
  set best ""
  set best_error [expr { abs($arrival - $port_mean) }]
  foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 [expr { $::env(PORT_LEAF_TRIALS) - 1 }]] {
    set leaf_name [lindex $candidate 0]
    $iterm disconnect
    $iterm connect [$block findNet $leaf_name]
    estimate_parasitics -placement
    set error [expr { abs([get_property $pin arrival_max_rise] - $port_mean) }]
    if { $error < $best_error } {
      set best $leaf_name
      set best_error $error
    }
  }
  $iterm disconnect
  $iterm connect $own_net

  # a register still near the tolerance goes beside the nearest such leaf's driver, since the wire
  # from a far leaf costs as much as it gains; detailed placement legalizes it there
  set register [$iterm getInst]
  if { $best_error > $port_tolerance - $::env(PORT_LEAF_MARGIN) && [llength $candidates] > 0 } {
    set leaf_name [lindex [lsort -integer -index 1 $candidates] 0 0]
    lassign [dict get $leaves $leaf_name] leaf_x leaf_y
    $register setLocation $leaf_x $leaf_y
    $iterm disconnect
    $iterm connect [$block findNet $leaf_name]
    estimate_parasitics -placement
    set error [expr { abs([get_property $pin arrival_max_rise] - $port_mean) }]
    if { $error < $best_error } {
      set best $leaf_name
      set best_error $error
      puts [format "port registers: %s placed beside the driver of %s, %.1f um away" $name $leaf_name \
        [expr { (abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu) }]]
    } else {
      $register setLocation $x $y
      $iterm disconnect
      $iterm connect $own_net
    }
  }
  if { $best == "" } {
    puts [format "port registers: %s at %.1f ps left, no leaf within reach brings it nearer the mean" $name $arrival]
    continue
  }
  if { [$iterm getNet] != [$block findNet $best] } {
    $iterm disconnect
    $iterm connect [$block findNet $best]
  }
  dict incr leaf_added $best
  incr port_moved
  puts [format "port registers: %s at %.1f ps moved from %s to %s (registers at %.1f ps, the register %.1f ps from the mean)" \
    $name $arrival [$own_net getName] $best [lindex [dict get $leaves $best] 2] $best_error]
}
estimate_parasitics -placement
set port_over 0
set port_mean [port_register_mean $port_pins]
dict for {name pin} $port_pins {
  set arrival [get_property $pin arrival_max_rise]
  if { abs($arrival - $port_mean) > $port_tolerance } {
    incr port_over
    puts [format "port registers: %s at %.1f ps after the move, mean %.1f ps" $name $arrival $port_mean]
  }
}
puts "port registers: $port_moved moved, $port_over still beyond the tolerance"

# repair once more with the register domain's chain timed at its shift clock
set ::shift_clock_pending 0
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper -hold -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
