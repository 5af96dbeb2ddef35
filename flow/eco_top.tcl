# the top's ECO stage: the shared ECO stage (flow/eco.tcl), whose detailed route lists the net of a
# pin that has no access point (DRT-1231) and stops, so that the recipe runs the stage again with
# that net rerouted (flow/route_retry.tcl); DRT-1231 stopped this stage on the top's fifth try, and
# the partition's ECO stage, which has not met it, runs flow/eco.tcl as it stands
source $::env(FLOW_DIR)/route_retry.tcl
proc detailed_route { args } {
  detailed_route_listing eco $::env(RESULTS_DIR)/6_eco_reroute_nets.txt {*}$args
}
source $::env(FLOW_DIR)/eco.tcl
