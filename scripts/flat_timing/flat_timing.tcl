set out $::env(FLAT_OUT)
file mkdir $out

source [file join [file dirname [info script]] read_design.tcl]

# slack
set stream [open $out/slack.rpt w]
foreach side {max min} {
  # the path objects die with the next search, so the endpoint is read first
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if { [llength $paths] == 0 } {
    error "flat timing: no $side path in $mode at $corner"
  }
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violators [sta::endpoint_violation_count $side]
  puts $stream [format "%s worst %.2f tns %.2f violators %d endpoint %s" $side $worst $total $violators $endpoint]
}

# slew against the libraries' limits, which the partition's views do not carry at its inputs
set slew_slack [sta::max_slew_check_slack]
puts $stream [format "slew worst %.2f violators %d" $slew_slack [sta::max_slew_violation_count]]
close $stream
report_check_types -max_slew > $out/slew.rpt
report_check_types -max_slew -violators > $out/slew_violators.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} > $out/hold_paths.rpt
report_checks -path_delay max -group_path_count 100 -sort_by_slack -format end > $out/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 100 -sort_by_slack -format end > $out/hold_endpoints.rpt

# coverage
# a driver whose output is left open (the tree builder's dummy loads) has no net to annotate
sta::redirect_file_begin $out/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set unannotated 0
set open_outputs 0
set first_unannotated ""
set stream [open $out/annotation.rpt]
foreach line [split [read $stream] "\n"] {
  if { ![regexp {^ (\S+)$} $line -> name] } {
    continue
  }
  set exact [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $exact]
  if { $pin != "" } {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $exact]
  }
  if { $net == "" || $net == "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2 } {
    incr open_outputs
    continue
  }
  incr unannotated
  if { $first_unannotated == "" } {
    set first_unannotated $name
  }
}
close $stream

# ASAP7's DFFL cells take the falling edge, every other register the rising one
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set edge [expr { [string match DFFL* [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise" }]
  if { [get_property $pin arrival_max_$edge] == "-INF" } {
    incr unclocked
  }
}

set stream [open $out/coverage.rpt w]
puts $stream [string trim "unannotated_nets $unannotated $first_unannotated"]
puts $stream "open_outputs $open_outputs"
puts $stream "unclocked_registers $unclocked"
puts $stream "registers [llength [all_registers -edge_triggered]]"
close $stream
