# upper tree nets split by the arrival at their tree buffer loads
# the tree builder lets one buffer of the tree's upper levels drive loads spread over a wide area,
# and the wire to the far loads then carries most of their delay: on the top's tenth try, at the
# tree step and on placement parasitics, clknet_2_0_0_clk_regs reached its 17 leaf buffers between
# 2.2 and 97.6 ps after its driver's output, and clknet_2_1_0_clk_regs its 16 between 6.1 and
# 37.2 ps; the routed base then clocked the port registers below the late leaves about 110 ps after
# the registers' mean, beyond what the tree step's port register moves could reach, and the ninth
# try's hand-made split of that net's driver (flow/eco_clock.tcl) had brought them back inside the
# port skew limit
# a net whose tree buffer loads spread by more than max_spread ps is given a copy of its driver on
# the same input net, which takes the late loads: the loads are parted by location around the
# latest and the earliest of them, and the copy is placed midway between the driver and the late
# group's centre, where the ninth try's trial on placement parasitics brought both groups earliest;
# the tree keeps its levels, and the nets made by a split are judged again in the next round
proc tree_split { max_spread rounds } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  set splits 0
  for { set round 0 } { $round < $rounds } { incr round } {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    # the nets and their loads' arrivals are read before any edit of this round
    set candidates {}
    foreach net [$block getNets] {
      if { [$net getSigType] != "CLOCK" || [llength [$net getBTerms]] > 0 } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set driver_inst [$driver getInst]
      if { [lsearch -exact $::env(CTS_BUF_LIST) [[$driver_inst getMaster] getName]] < 0 } {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { $inst != $driver_inst && [lsearch -exact $::env(CTS_BUF_LIST) [[$inst getMaster] getName]] >= 0 } {
          lappend loads [list $iterm [get_property [get_pins [$inst getName]/A] arrival_max_rise]]
        }
      }
      if { [llength $loads] < 4 } {
        continue
      }
      set loads [lsort -real -index 1 $loads]
      set spread [expr { [lindex $loads end 1] - [lindex $loads 0 1] }]
      if { $spread > $max_spread } {
        lappend candidates [list $net $driver_inst $loads $spread]
      }
    }
    if { [llength $candidates] == 0 } {
      break
    }
    foreach candidate $candidates {
      lassign $candidate net driver_inst loads spread
      # two groups by location, seeded with the latest and the earliest load
      lassign [[[lindex $loads end 0] getInst] getLocation] late_x late_y
      lassign [[[lindex $loads 0 0] getInst] getLocation] early_x early_y
      for { set pass 0 } { $pass < 8 } { incr pass } {
        set late {}
        set early {}
        foreach load $loads {
          set iterm [lindex $load 0]
          lassign [[$iterm getInst] getLocation] x y
          if { abs($x - $late_x) + abs($y - $late_y) < abs($x - $early_x) + abs($y - $early_y) } {
            lappend late $iterm
          } else {
            lappend early $iterm
          }
        }
        foreach group {late early} {
          set count [llength [set $group]]
          if { $count == 0 } {
            continue
          }
          set sum_x 0
          set sum_y 0
          foreach iterm [set $group] {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
          }
          set ${group}_x [expr { $sum_x / $count }]
          set ${group}_y [expr { $sum_y / $count }]
        }
      }
      if { [llength $late] == 0 || [llength $early] == 0 } {
        continue
      }
      while { [$block findInst tree_split_$index] != "NULL" || [$block findNet tree_split_net_$index] != "NULL" } {
        incr index
      }
      lassign [$driver_inst getLocation] driver_x driver_y
      set copy [odb::dbInst_create $block $master tree_split_$index]
      $copy setLocation [expr { ($driver_x + $late_x) / 2 }] [expr { ($driver_y + $late_y) / 2 }]
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block tree_split_net_$index]
      $copy_net setSigType CLOCK
      if { [$net getNonDefaultRule] != "NULL" } {
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
      }
      [$copy findITerm A] connect [[$driver_inst findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach iterm $late {
        $iterm disconnect
        $iterm connect $copy_net
      }
      puts [format "tree split: %s spread %.1f ps over %d buffer loads; tree_split_%d at %.1f, %.1f um takes %d late loads" \
        [$net getName] $spread [llength $loads] $index [expr { ($driver_x + $late_x) / 2.0 / $dbu }] \
        [expr { ($driver_y + $late_y) / 2.0 / $dbu }] [llength $late]]
      incr splits
      incr index
    }
  }
  global_connect
  estimate_parasitics -placement
  puts "tree split: $splits nets split"
  return $splits
}
