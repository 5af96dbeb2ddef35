# steps shared by the top's ECO steps after the common ECO stage (flow/eco_slew.tcl,
# flow/eco_shift.tcl, flow/eco_setup_slack.tcl)

# the routed database and its parasitics from the flow's own extraction, whose slack equalled
# sign-off's, under the flow's cell list, which the ORFS steps apply when they load a design and
# a step of its own must apply itself (the slew step's first trial, without it, buffered with HB1xp67)
proc eco_read_routed { source_dir } {
  read_db $source_dir/6_final.odb
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source_dir/6_final.spef
  }
}

# masters by instance name, read before a step's edits
proc eco_masters { } {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# new, resized and moved cells legalized around the cells that stay, and the nets of their pins
# and any other listed nets routed again; a pin without access point (DRT-1231) lists its net and
# stops the step, which make then runs again from its input (flow/route_retry.tcl)
proc eco_route_changed { label stem masters moved extra_nets } {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName] && [lsearch -exact $moved $inst] < 0 } {
      if { [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "$label: [llength $changed] cells added, resized or moved"
  foreach inst $changed {
    puts "$label:   [$inst getName] [[$inst getMaster] getName]"
  }
  if { [llength $changed] == 0 && [llength $extra_nets] == 0 } {
    # nothing to route again; the database is written unchanged but for the fillers
    global_route -end_incremental
    return 0
  }
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "$label: net $name to be routed again is not in the design"
    }
    dict set touched $name $net
  }
  foreach net [dict values $touched] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$label: [dict size $touched] nets rerouted"
  global_route -end_incremental
  detailed_route_listing $label $::env(RESULTS_DIR)/${stem}_reroute_nets.txt \
    -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1 -droute_end_iter 24
  return [llength $changed]
}

# fill, supply connections and the database; the SDC is written by the step
proc eco_finish { } {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  report_worst_slack -max
  report_worst_slack -min
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
