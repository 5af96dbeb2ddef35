# registers alone on a long clock net moved toward its driver (the top's slew step, flow/eco_slew.tcl)
# the twelfth try's tree step fed u_fetch_crossbar/fetch_rsp_valid, which sits by its port at the
# south edge, from a buffer of its own about 130 um north of it (flow/port_leaf_lift.tcl); global
# route's estimate read 97.0 ps of slew at its clock pin at SS against sign-off's 60 ps at TT,
# and the ECO stage, which splits a leaf's sinks in two, leaves a net of one sink as it is; on the
# tenth try, a buffer beside the register put 328.6 ps of slew at that buffer's input at sign-off
# and clocked the register later; its output port's budget leaves it about 530 ps for clock to
# output and wire, so moving the register toward its clock driver halves the clock wire and
# clocks it earlier, at the cost of a longer wire to its port
# a register whose clock pin reads more than slew_limit ps, alone on a net that a tree buffer
# drives, is moved midway toward that buffer when the setup slack through its data input and its
# output both stay above slack_floor ps; returns instance, x and y in DBU for each move
proc lone_register_moves { slew_limit slack_floor } {
  set moves {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] || $slew <= $slew_limit } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" } {
      continue
    }
    set register [$iterm getInst]
    set net [$iterm getNet]
    if { [[$register getMaster] isBlock] || $net == "NULL" || [llength [$net getBTerms]] > 0
         || [llength [$net getITerms]] != 2 } {
      continue
    }
    set driver_iterm [$net getFirstOutput]
    if { $driver_iterm == "NULL" } {
      continue
    }
    set driver [$driver_iterm getInst]
    if { [lsearch -exact $::env(CTS_BUF_LIST) [[$driver getMaster] getName]] < 0 } {
      continue
    }
    set name [$register getName]
    set slacks {}
    foreach mterm [$register getITerms] {
      set mterm_name [[$mterm getMTerm] getName]
      if { $mterm_name in {D QN Q} } {
        lappend slacks [get_property [get_pins $name/$mterm_name] slack_max]
      }
    }
    set short 0
    foreach slack $slacks {
      if { ![string is double -strict $slack] || $slack < $slack_floor } {
        set short 1
      }
    }
    if { $short || [llength $slacks] < 2 } {
      puts [format "eco lone register: %s clock slew %.1f ps, setup %s ps through it, not moved" $name $slew [join $slacks {, }]]
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    lassign [$register getLocation] x y
    set new_x [expr { ($driver_x + $x) / 2 }]
    set new_y [expr { ($driver_y + $y) / 2 }]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "eco lone register: %s clock slew %.1f ps, setup %s ps through it, to be moved from %.1f, %.1f to %.1f, %.1f um toward %s" \
      $name $slew [join $slacks {, }] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
      [expr { double($new_x) / $dbu }] [expr { double($new_y) / $dbu }] [$driver getName]]
    lappend moves $register $new_x $new_y
  }
  return $moves
}
