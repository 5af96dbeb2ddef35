source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# cells by kind and threshold voltage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
  if { [string match SDFH* [$master getName]] } {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]

set summary [open $::env(REPORTS_DIR)/3_place_summary.txt w]
foreach line [list \
  [format "cells %d (scan flops %d, SLVT %.1f%%), taps and macros excluded" $cells $flops [expr { 100.0 * $slvt / max(1, $cells) }]] \
  [format "utilization %.1f%% (cells with taps %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr { 100 * ($cell_area + $macro_area) / $core_area }] $cell_area $macro_area $core_area] \
  [format "setup WNS %.1f ps, TNS %.1f ps at the slow corner" [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]] {
  puts $line
  puts $summary $line
}
close $summary

report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end > $::env(REPORTS_DIR)/3_place_worst_endpoints.txt
report_checks -path_delay max -scenes slow -sort_by_slack -fields {fanout capacitance slew} > $::env(REPORTS_DIR)/3_place_worst_path.txt
