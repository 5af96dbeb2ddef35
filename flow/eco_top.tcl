# the top's ECO stage: the shared ECO stage (flow/eco.tcl), whose detailed route lists the net of a
# pin that has no access point (DRT-1231) and stops, so that the recipe runs the stage again with
# that net rerouted (flow/route_retry.tcl), and lists once the nets of violations left at the
# iteration limit; DRT-1231 stopped this stage on the top's fifth try, and the partition's ECO
# stage, which has met neither, runs flow/eco.tcl as it stands
source $::env(FLOW_DIR)/route_retry.tcl
proc detailed_route { args } {
  detailed_route_listing eco $::env(RESULTS_DIR)/6_eco_reroute_nets.txt {*}$args
}

# hold target
# on the fifth try the stage aimed at 6 ps on the flow's extraction, which read +1.3 ps at FF
# where sign-off read -3.7 ps in func and -5.7 ps in shift, so the top aims 6 ps higher
set ::eco_hold_target 12
source $::env(FLOW_DIR)/eco.tcl
