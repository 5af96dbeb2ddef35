# report, not a check: the clock path of chosen registers on the top's tree database (4_cts.odb),
# driver by driver with its arrival at SS on placement parasitics, its fanout and its place
# run as: make probe-top-clock (flow/flow.mk), which writes logs/.../base/probe_clock.log
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
proc chain { pin_name } {
  set pin [get_pins $pin_name]
  set out {}
  for { set i 0 } { $i < 40 } { incr i } {
    set net [get_nets -of_objects $pin]
    set drv ""
    foreach p [get_pins -of_objects $net -filter "direction == output"] { set drv $p }
    if { $drv == "" } { lappend out "port"; break }
    set inst [get_cells -of_objects $drv]
    set master [get_property $inst ref_name]
    set db [[ord::get_db_block] findInst [get_full_name $inst]]
    set loc [$db getLocation]
    lappend out [format "%s(%s) %.1f ps fanout %d at %.1f,%.1f" [get_full_name $inst] $master \
      [get_property $drv arrival_max_rise] [llength [get_pins -of_objects $net -filter "direction == input"]] \
      [expr {[lindex $loc 0]/1000.0}] [expr {[lindex $loc 1]/1000.0}]]
    set ins [get_pins -of_objects $inst -filter "direction == input"]
    set next ""
    foreach p $ins { if { [get_property $p is_clock] } { set next $p } }
    if { $next == "" } { set next [lindex $ins 0] }
    if { $next == "" } { break }
    set pin $next
  }
  puts "chain of $pin_name:"
  foreach l $out { puts "   $l" }
}
chain {u_release_queue/arrival_prim\[5\]$_DFFE_PP_/CLK}
chain {u_fetch_pipeline/lookup_prim\[9\]$_DFFE_PP_/CLK}
chain {u_fetch_crossbar/fetch_rsp_valid$_SDFF_PN0_/CLK}
chain {u_core_reset/sync_stage\[0\]$_DFF_P_/CLK}
