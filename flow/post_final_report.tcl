# the stock report reads the SPEF once, which leaves the fast corner's hold a few ps off
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_tns -max > $::env(REPORTS_DIR)/6_final_slack.txt
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -format end >> $::env(REPORTS_DIR)/6_final_slack.txt
  report_checks -path_delay min -scenes $corner -format end >> $::env(REPORTS_DIR)/6_final_slack.txt
}
report_clock_latency -scenes slow > $::env(REPORTS_DIR)/6_final_clock.txt
