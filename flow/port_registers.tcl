# the top's port registers, as sign-off's port skew counts them: the registers that the functional
# inputs reach and those that reach the functional outputs; scan and test controls, resets and the
# register port (timed to reg_clk) are left out, as are the partitions and scan pins
# used by the tree step's leaf lift (flow/port_leaf_lift.tcl), the ECO steps (flow/eco_clock.tcl,
# flow/eco_final.tcl) and a probe
# (scripts/probes/port_leaves.tcl); the tree step (flow/phonolite_mac/post_cts.tcl) holds the same
# selection in a copy of its own, which is folded into this file when the top is next built from
# its placement, since a change there redoes the tree and every step after it

# a dict of register instance name to its clock pin
proc port_register_clock_pins { } {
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
  set port_pins {}
  foreach pin [concat [get_fanout -from $port_inputs -flat -endpoints_only] \
                 [get_fanin -to $port_outputs -flat -startpoints_only]] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [[$iterm getMTerm] getName] in {SI SE} } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || [$inst findITerm CLK] == "NULL" } {
      continue
    }
    dict set port_pins [$inst getName] [get_pins [$inst getName]/CLK]
  }
  if { [dict size $port_pins] == 0 } {
    error "port registers: none found"
  }
  return $port_pins
}

# the port registers' late clock arrival at the loaded corner: mean, the register furthest from it
# and how many lie beyond the tolerance, printed under a label
proc report_port_registers { label port_pins tolerance } {
  set total 0.0
  set arrivals {}
  dict for {name pin} $port_pins {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      error "port registers: $name has no clock arrival ($arrival)"
    }
    dict set arrivals $name $arrival
    set total [expr { $total + $arrival }]
  }
  set mean [expr { $total / [dict size $arrivals] }]
  set worst_name ""
  set worst 0.0
  set over 0
  dict for {name arrival} $arrivals {
    set offset [expr { $arrival - $mean }]
    if { abs($offset) > $tolerance } {
      incr over
    }
    if { $worst_name == "" || abs($offset) > abs($worst) } {
      set worst_name $name
      set worst $offset
    }
  }
  puts [format "%s: %d port registers, mean %.1f ps, furthest %s at %+.1f ps, %d beyond %.1f ps" \
    $label [dict size $arrivals] $mean $worst_name $worst $over $tolerance]
  return [list $mean $worst $over]
}

# the instance that drives a net, or NULL
proc clock_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
