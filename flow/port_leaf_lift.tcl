# late port register subtrees fed from higher in the tree
# sign-off holds the top's port registers within 44.4 ps (5% of the period) of their mean at every
# corner; on the eleventh try's tree step, after the tree split and on placement parasitics, the
# port registers' mean sat at 472.6 ps and 60 of 1,650 lay beyond 44.4 ps, all late and all west
# of the spine's middle: the six leaves that tree_split_0 drives took their input at 488 to 491 ps
# (those of clknet_2_3_0_clk_regs at 453 to 456 ps) and clocked their port registers 53 to 58 ps
# after the mean, the five leaves of clknet_2_2_0_clk_regs 28 to 46 ps after it, and
# u_fetch_crossbar/fetch_rsp_valid, hung on clknet_2_0_0_clk_regs 150 um from its driver,
# 60.9 ps after it; the tenth try's sign-off read 37 port registers beyond the limit, the worst
# (fetch_rsp_valid) 96.9 ps after the mean
# those sinks sit behind long wires of the tree's upper levels, and no leaf within the port register
# step's reach was earlier; so, one net a round, the upper tree net with the most late port
# registers below its late sinks gives those sinks, as a group, a buffer of the tree's cell of their
# own, fed from the net one or two levels above, at a quarter, half or three quarters of the way
# from that net's driver to the group's centre; each choice is tried on placement parasitics and
# the one that leaves the fewest port registers beyond the tolerance, then the smallest furthest
# offset, is kept if it betters the tree as it stands; a net whose trials better nothing is not
# tried again; the tree keeps its levels below the new buffer
# on the eleventh try's tree step database, six rounds took the port registers beyond 24.4 ps
# from 100 to 1 and the furthest from +60.9 to +39.8 ps (fetch_rsp_valid), with the root net
# feeding the leaves of tree_split_0 and clknet_2_2_0_clk_regs; setup moved from -52.9 to
# -53.8 ps and hold from +14.2 to -20.8 ps ahead of the tree step's last hold repair

# the clock input net of a tree buffer or clock gate
proc lift_input_net { inst } {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# port registers' mean, how many lie beyond the tolerance and the furthest offset
proc lift_port_stats { port_pins tolerance } {
  set total 0.0
  set arrivals {}
  dict for {name pin} $port_pins {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    set total [expr { $total + $arrival }]
  }
  set mean [expr { $total / [llength $arrivals] }]
  set over 0
  set furthest 0.0
  foreach arrival $arrivals {
    set offset [expr { abs($arrival - $mean) }]
    if { $offset > $tolerance } {
      incr over
    }
    set furthest [expr { max($furthest, $offset) }]
  }
  return [list $mean $over $furthest]
}

# a net of the tree's upper levels: one that drives a tree buffer
proc lift_upper_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" && [lsearch -exact $::env(CTS_BUF_LIST) [[[$iterm getInst] getMaster] getName]] >= 0 } {
      return 1
    }
  }
  return 0
}

# one lift a round, on the upper net with the most late port registers below its late sinks; a net
# whose trials better nothing is not tried again
proc port_leaf_lift { tolerance rounds } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set dbu [$block getDbUnitsPerMicron]
  set port_pins [port_register_clock_pins]
  set lifts 0
  set index 0
  set tried {}
  for { set round 0 } { $round < $rounds } { incr round } {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    lassign [lift_port_stats $port_pins $tolerance] mean over furthest
    puts [format "leaf lift: round %d, port registers' mean %.1f ps, %d beyond %.1f ps, furthest %.1f ps" \
      $round $mean $over $tolerance $furthest]
    if { $over == 0 } {
      break
    }

    # late port registers counted on the sinks of the upper nets one and two levels above them
    set late_sinks {}
    dict for {name pin} $port_pins {
      if { [get_property $pin arrival_max_rise] - $mean <= $tolerance } {
        continue
      }
      set sink [[$block findInst $name] findITerm CLK]
      for { set level 0 } { $level < 2 } { incr level } {
        set net [$sink getNet]
        if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
          break
        }
        set driver [clock_net_driver $net]
        if { $driver == "NULL" || [lsearch -exact $::env(CTS_BUF_LIST) [[$driver getMaster] getName]] < 0 } {
          break
        }
        if { [lift_upper_net $net] && ![dict exists $tried [$net getName]] } {
          dict lappend late_sinks [$net getName] [$sink getId]
        }
        set sink [$driver findITerm A]
      }
    }
    set order {}
    dict for {net_name ids} $late_sinks {
      lappend order [list $net_name [llength $ids] [lsort -unique -integer $ids]]
    }
    if { [llength $order] == 0 } {
      break
    }
    lassign [lindex [lsort -integer -decreasing -index 1 $order] 0] net_name count ids
    dict set tried $net_name 1
    set net [$block findNet $net_name]
    set group {}
    foreach iterm [$net getITerms] {
      if { [lsearch -exact -integer $ids [$iterm getId]] >= 0 } {
        lappend group $iterm
      }
    }
    # a register hung on an upper net among its tree buffers is lifted alone, since its wire, not the
    # net's driver, makes it late: on the eleventh try, fetch_rsp_valid sat 150 um south of
    # clknet_2_0_0_clk_regs's driver, and a buffer for it and a late leaf together helped neither
    foreach iterm $group {
      if { [lsearch -exact $::env(CTS_BUF_LIST) [[[$iterm getInst] getMaster] getName]] < 0 && [llength $group] > 1 } {
        set group [list $iterm]
        dict unset tried $net_name
        break
      }
    }
    set sinks [expr { [llength [$net getITerms]] - 1 }]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr { $sum_x / [llength $group] }]
    set centre_y [expr { $sum_y / [llength $group] }]

    # the nets one and two levels above the group's net
    set ancestors {}
    set feed $net
    for { set up 0 } { $up < 2 } { incr up } {
      set driver [clock_net_driver $feed]
      if { $driver == "NULL" || [lsearch -exact $::env(CTS_BUF_LIST) [[$driver getMaster] getName]] < 0 } {
        break
      }
      set feed [lift_input_net $driver]
      if { $feed == "NULL" || [llength [$feed getBTerms]] > 0 } {
        break
      }
      set feed_driver [clock_net_driver $feed]
      if { $feed_driver == "NULL" } {
        break
      }
      lappend ancestors [list $feed $feed_driver]
    }
    if { [llength $ancestors] == 0 } {
      puts "leaf lift: $net_name has no upper net to feed from"
      continue
    }

    set best ""
    set best_over $over
    set best_furthest $furthest
    while { [$block findInst leaf_lift_$index] != "NULL" || [$block findNet leaf_lift_net_$index] != "NULL" } {
      incr index
    }
    set copy [odb::dbInst_create $block $master leaf_lift_$index]
    set copy_net [odb::dbNet_create $block leaf_lift_net_$index]
    $copy_net setSigType CLOCK
    if { [$net getNonDefaultRule] != "NULL" } {
      $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm Y] connect $copy_net
    $copy setPlacementStatus PLACED
    foreach ancestor $ancestors {
      lassign $ancestor feed feed_driver
      lassign [$feed_driver getLocation] feed_x feed_y
      foreach fraction {0.25 0.5 0.75} {
        set x [expr { round($feed_x + $fraction * ($centre_x - $feed_x)) }]
        set y [expr { round($feed_y + $fraction * ($centre_y - $feed_y)) }]
        $copy setLocation $x $y
        [$copy findITerm A] connect $feed
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $copy_net
        }
        estimate_parasitics -placement
        lassign [lift_port_stats $port_pins $tolerance] trial_mean trial_over trial_furthest
        puts [format "leaf lift: %s, %d of %d sinks from %s at %.1f, %.1f um: %d beyond, furthest %.1f ps, mean %.1f ps" \
          $net_name [llength $group] $sinks [$feed getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
          $trial_over $trial_furthest $trial_mean]
        if { $trial_over < $best_over || ($trial_over == $best_over && $trial_furthest < $best_furthest - 0.5) } {
          set best [list $feed $x $y]
          set best_over $trial_over
          set best_furthest $trial_furthest
        }
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $net
        }
        [$copy findITerm A] disconnect
      }
    }
    if { $best == "" } {
      odb::dbInst_destroy $copy
      odb::dbNet_destroy $copy_net
      puts [format "leaf lift: %s kept as it stands" $net_name]
      continue
    }
    lassign $best feed x y
    $copy setLocation $x $y
    [$copy findITerm A] connect $feed
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    puts [format "leaf lift: %s, leaf_lift_%d at %.1f, %.1f um takes %d of %d sinks from %s: %d beyond, furthest %.1f ps" \
      $net_name $index [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [llength $group] $sinks \
      [$feed getName] $best_over $best_furthest]
    incr lifts
    incr index
  }
  global_connect
  estimate_parasitics -placement
  puts "leaf lift: $lifts groups lifted"
  return $lifts
}
