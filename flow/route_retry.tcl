# detailed_route on a routed database, with DRT-1231 handled by a fresh run of the whole step
# the router can stop on a pin of a net that an ECO did not touch, with no access point for it
# (DRT-1231: seen on the slew step's first trial on a scan enable pin beside a resized cell, and in
# the top's ECO stage of the fifth try, ten minutes in, on a fetch crossbar lane register's SI pin)
# a detailed route run again in the same session, with that net's wires destroyed, went past the
# pin but stuck at 513 and 507 violations (M2 spacing between the gated clock nets' double-spaced
# wires and the rails, on nets that the step had not touched), so the step instead lists the net
# in a file and stops, and its make recipe runs the whole step again from its input database, where
# the listed nets' wires are destroyed beside those that the edits touch
# the error's text names only its number, so the router's output is kept to find the pin
proc detailed_route_listing { label reroute_file args } {
  set block [ord::get_db_block]
  if { [file exists $reroute_file] } {
    set listed [open $reroute_file r]
    foreach name [split [string trim [read $listed]] "\n"] {
      if { $name == "" } {
        continue
      }
      set net [$block findNet $name]
      if { $net == "NULL" } {
        error "$label: listed net $name is not in the design"
      }
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      puts "$label: net $name, listed by an earlier run of this step, is routed again"
    }
    close $listed
  }
  utl::teeStringBegin
  set failed [catch { ::route_retry::detailed_route_once {*}$args } message]
  set output [utl::teeStringEnd]
  if { !$failed } {
    list_violation_nets $label $reroute_file $args
    return
  }
  if { ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name] } {
    error "$label: detailed route stopped: $message"
  }
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr { $slash - 1 }]]
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if { $inst == "NULL" } {
    error "$label: no instance for the pin $pin_name of DRT-1231"
  }
  set iterm [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "$label: no net on the pin $pin_name of DRT-1231"
  }
  set listing [open $reroute_file a]
  puts $listing [[$iterm getNet] getName]
  close $listing
  error "$label: pin $pin_name had no access point (DRT-1231); net [[$iterm getNet] getName] is listed in $reroute_file for the next run of this step"
}

# violations left at the iteration limit
# the fifth try's ECO stage and slew step both ended with one M6 short between two south-edge output
# pins' jogs, which their routes inherited from the routed database; once a step, the signal nets of
# the violations left are listed as above and the step stops, so that its next run routes those
# nets afresh; a run that finds the step's nets listed before leaves any violation to sign-off
proc list_violation_nets { label reroute_file route_args } {
  set report_index [lsearch -exact $route_args -output_drc]
  if { $report_index < 0 } {
    return
  }
  set report [lindex $route_args [expr { $report_index + 1 }]]
  if { [file exists $reroute_file.drc] } {
    puts "$label: nets of violations were listed by an earlier run of this step, so violations left stand"
    return
  }
  set block [ord::get_db_block]
  set names {}
  set violations 0
  set file [open $report r]
  foreach line [split [read $file] "\n"] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr violations
    }
    if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
      continue
    }
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if { $net == "NULL" } {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if { $net != "NULL" && ![$net isSpecial] && [lsearch -exact {POWER GROUND} [$net getSigType]] < 0 } {
        lappend names [$net getName]
      }
    }
  }
  close $file
  set names [lsort -unique $names]
  puts "$label: $violations violations left, on [llength $names] signal nets"
  if { [llength $names] == 0 } {
    return
  }
  set listing [open $reroute_file a]
  foreach name $names {
    puts $listing $name
  }
  close $listing
  close [open $reroute_file.drc w]
  error "$label: $violations violations left; nets [join $names {, }] are listed in $reroute_file for the next run of this step"
}

namespace eval ::route_retry {}
if { [info commands ::route_retry::detailed_route_once] == "" } {
  rename ::detailed_route ::route_retry::detailed_route_once
}
