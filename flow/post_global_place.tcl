source $::env(FLOW_DIR)/scan_stitch.tcl
estimate_parasitics -placement

# unconstrained endpoints and clocking
# check_setup also lists endpoints that only a set_max_delay from an asynchronous port bounds, so a pin counts as unconstrained only when no timed path ends on it
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set report [utl::redirectStringEnd]
set unconstrained {}
foreach line [split $report "\n"] {
  set pin_name [string trim $line]
  if { [string match "  *" $line] && [llength [find_timing_paths -to [get_pins $pin_name] -path_delay max]] == 0 } {
    lappend unconstrained $pin_name
  }
}
if { [llength $unconstrained] > 0 } {
  puts $report
  error "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}
utl::redirectStringBegin
check_setup -verbose -no_clock -loops -generated_clocks
set report [string trim [utl::redirectStringEnd]]
if { $report != "" } {
  puts $report
  error "check_setup found unclocked registers, loops or faulty generated clocks"
}

# supply pins after the scan gates
# check_power_grid needs legal rows, so here every supply pin is only required to sit on a net of its kind
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type == "POWER" || $type == "GROUND" } {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { [llength $floating] > 0 } {
  error "[llength $floating] supply pins unconnected, first [lindex $floating 0]"
}

# every constraint of every mode must match an object
# each mode is read in a session of its own, because read_sdc -mode crashed OpenSTA (signal 11 in makeClock)
if { [llength $::env(CHECK_SDC_FILES)] == 0 } {
  error "no constraint files to check"
}
set ::env(SDC_CHECK_DB) $::env(OBJECTS_DIR)/sdc_check.odb
write_db $::env(SDC_CHECK_DB)
set failed {}
foreach sdc_file $::env(CHECK_SDC_FILES) {
  set ::env(SDC_CHECK_FILE) $sdc_file
  if { [catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(FLOW_DIR)/sdc_check.tcl 2>@1 } report] } {
    lappend failed [file tail $sdc_file]
  }
  puts $report
}
if { [llength $failed] > 0 } {
  error "constraints that match nothing or fail to read in [join $failed {, }]"
}
