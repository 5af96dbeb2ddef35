# detailed_route on a routed database, run again past DRT-1231
# the router can stop on a pin of a net that an ECO did not touch, with no access point for it
# (DRT-1231: seen on the slew step's first trial on a scan enable pin beside a resized cell, and in
# the top's ECO stage of the fifth try, ten minutes in, on a fetch crossbar lane register's SI pin):
# that net's wires are destroyed as well and the route is run again, at most three times
# the error's text names only its number, so the router's output is kept to find the pin
proc detailed_route_retrying { label args } {
  set block [ord::get_db_block]
  for { set attempt 0 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { ::route_retry::detailed_route_once {*}$args } message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    if { $attempt >= 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name] } {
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
    set net [$iterm getNet]
    puts "$label: pin $pin_name had no access point; net [$net getName] is routed again"
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

namespace eval ::route_retry {}
if { [info commands ::route_retry::detailed_route_once] == "" } {
  rename ::detailed_route ::route_retry::detailed_route_once
}
