# hold buffers of the ECO steps (flow/eco.tcl, flow/eco_slew.tcl, flow/eco_shift.tcl)
#
# one delay buffer ahead of each endpoint whose hold slack is short of the target, in passes, with
# the timing read again between passes
#
# an endpoint whose hold slack is at or above must_fix, so that it only lacks margin, gets a buffer
# only while its setup slack, less cost ps for each buffer that it would then carry, stays at or
# above floor: on the top's sixth try, two buffers that a 12 ps target put ahead of the table's read
# address took setup there from +31.6 to -17.8 ps at sign-off (about 49 ps a buffer at SS, behind
# a slow input edge); an endpoint below must_fix gets its buffers whatever its setup slack, since
# a hold miss stays one at every clock period
#
# setup_slack is a dict of setup slack by endpoint pin name, read before any edit; an endpoint
# that it lacks is read from the session's own timing at the start of the pass where it first falls
# short (the ECO stage's constraints are the flow's), unless read_setup is 0, when such an endpoint
# counts as having no setup slack to give (the shift step times another mode)
proc eco_hold_buffers { prefix target must_fix passes setup_slack read_setup } {
  set cost 50.0
  set floor 10.0
  set buffers {}
  set inserted 0
  set spared {}
  for { set pass 0 } { $pass < $passes } { incr pass } {
    # names and slacks first, since an edit updates the timing graph under the path objects
    set short {}
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if { ![dict exists $short $name] } {
        dict set short $name [get_property $path slack]
        dict set pins $name $pin
      }
    }
    if { [dict size $short] == 0 } {
      break
    }
    if { $read_setup } {
      dict for {name hold} $short {
        if { ![dict exists $setup_slack $name] } {
          set slack [get_property [dict get $pins $name] slack_max]
          if { [string is double -strict $slack] } {
            dict set setup_slack $name $slack
          }
        }
      }
    }
    set pass_inserted 0
    dict for {name hold} $short {
      set pin [dict get $pins $name]
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" } {
        continue
      }
      set carried [expr { [dict exists $buffers $name] ? [dict get $buffers $name] : 0 }]
      if { $hold >= $must_fix } {
        if { ![dict exists $setup_slack $name] || [dict get $setup_slack $name] - $cost * ($carried + 1) < $floor } {
          dict set spared $name $hold
          continue
        }
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
      dict set buffers $name [expr { $carried + 1 }]
      incr inserted
      incr pass_inserted
    }
    puts "$prefix: pass $pass, [dict size $short] endpoints short of $target ps, $pass_inserted buffers"
    if { $pass_inserted == 0 } {
      break
    }
  }
  puts "$prefix: $inserted hold buffers on [dict size $buffers] endpoints"
  puts "$prefix: [dict size $spared] endpoints left short of $target ps for their setup slack"
  dict for {name hold} $spared {
    set setup [expr { [dict exists $setup_slack $name] ? [format %.1f [dict get $setup_slack $name]] : "unknown" }]
    puts [format "$prefix:   %s hold %.1f ps, setup %s ps" $name $hold $setup]
  }
  return $inserted
}
