# slew repair on a routed level (the top uses it), after the common ECO stage and its final report
# the third routed try came out of routing with 8 pins over the 320 ps slew limit at SS, all on
# long nets at the top (write-ingress inverters driving partition write_data pins over about
# 150 um, a port's net to its input buffer, one scan input buffer), which global routing's
# estimates had left within the flow's 20% slew margin; repair_design here reads the extracted
# parasitics of the routed database and buffers or resizes only the nets that miss the margin
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE_DIR)
read_db $source_dir/6_final.odb
# the flow's cell list, which the ORFS steps apply when they load a design and this script must
# apply itself: the first trial, without it, buffered with HB1xp67
set_dont_use $::env(DONT_USE_CELLS)
# the final report writes no 6_final.sdc (a later copy step of ORFS does), so the constraints
# come from the ECO stage's own output beside the database
read_sdc $source_dir/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_dir/6_final.spef
}
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose

# new and resized cells are legalized around the cells that stay
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName] } {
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
puts "eco slew: [llength $changed] cells added or resized"
foreach inst $changed {
  puts "eco slew:   [$inst getName] [[$inst getMaster] getName]"
}
if { [llength $changed] == 0 } {
  # nothing to route again; the database is written unchanged but for the fillers
  global_route -end_incremental
} else {
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco slew: [dict size $touched] nets rerouted"
  global_route -end_incremental
  # the router can stop on a pin of a net that was not touched, with no access point for it
  # (DRT-1231, seen on this step's first trial on a scan enable pin beside a resized cell): that
  # net's wires are destroyed as well and the route is run again, at most three times
  for { set attempt 0 } { 1 } { incr attempt } {
    # the error's text names only its number, so the router's output is kept to find the pin
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_slew_drc.rpt -verbose 1 -droute_end_iter 24 } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    if { $attempt >= 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name] } {
      error "eco slew: detailed route stopped: $message"
    }
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr { $slash - 1 }]]
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if { $inst == "NULL" } {
      error "eco slew: no instance for the pin $pin_name of DRT-1231"
    }
    set net [[$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]] getNet]
    puts "eco slew: pin $pin_name had no access point; net [$net getName] is routed again"
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
