# report, not a check: the top's port registers at SS on the routed database of the last ECO step
# (eco/6_final.odb and its SPEF, the slow corner alone loaded, as sign-off times one corner a
# session), those beyond sign-off's port skew tolerance grouped by their clock leaf, and for each
# such leaf's parent buffer the arrivals of all its child leaves
# run as: make probe-top-ports (flow/flow.mk), which writes logs/.../eco/probe_ports.log
source $::env(SCRIPTS_DIR)/util.tcl
foreach lib_file $::env(SLOW_LIB_FILES) {
  read_liberty $lib_file
}
set final_dir $::env(RESULTS_DIR)
read_db $final_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $final_dir/6_final.spef
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
# sign-off's functional mode holds the test controls
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports bist_mode]
set block [ord::get_db_block]

proc input_net_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "INPUT" && [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

source $::env(FLOW_DIR)/port_registers.tcl
set port_pins [port_register_clock_pins]
set tolerance [expr { 0.05 * [get_property [get_clocks clk] period] }]
lassign [report_port_registers "port registers" $port_pins $tolerance] mean
set port_regs {}
dict for {name pin} $port_pins {
  dict set port_regs $name [get_property $pin arrival_max_rise]
}

set late_leaves {}
dict for {name arrival} $port_regs {
  if { abs($arrival - $mean) > $tolerance - 10.0 } {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend late_leaves [$net getName] [list $name $arrival]
  }
}
proc leaf_summary { net } {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set driver [clock_net_driver $net]
  lassign [$driver getLocation] x y
  set sum 0.0
  foreach a $arrivals {
    set sum [expr { $sum + $a }]
  }
  return [format "%s (%s at %.1f,%.1f) %d sinks, %.1f to %.1f ps, mean %.1f" [$net getName] [$driver getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
    [expr { $sum / max(1, [llength $arrivals]) }]]
}
set parents {}
dict for {leaf registers} $late_leaves {
  set net [$block findNet $leaf]
  puts "late leaf: [leaf_summary $net]"
  foreach entry $registers {
    lassign $entry name arrival
    lassign [[$block findInst $name] getLocation] x y
    puts [format "   %s %.1f ps at %.1f,%.1f" $name $arrival [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
  }
  set parent_net [input_net_of [clock_net_driver $net]]
  if { $parent_net != "NULL" } {
    dict set parents [$parent_net getName] 1
  }
}
foreach parent [dict keys $parents] {
  set net [$block findNet $parent]
  set driver [clock_net_driver $net]
  set pin [get_pins [$driver getName]/Y]
  puts [format "parent %s (%s), output at %.1f ps, fanout %d" $parent [$driver getName] \
    [get_property $pin arrival_max_rise] [expr { [llength [$net getITerms]] - 1 }]]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      set child [$iterm getInst]
      set out_net "NULL"
      foreach o [$child getITerms] {
        if { [$o getIoType] == "OUTPUT" && [$o getNet] != "NULL" } {
          set out_net [$o getNet]
        }
      }
      if { $out_net != "NULL" } {
        puts "   child [leaf_summary $out_net]"
      } else {
        puts "   sink [$child getName]"
      }
    }
  }
}
