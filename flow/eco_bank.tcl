# the partition's ECO pass: the shared ECO stage (flow/eco.tcl), whose detailed route lists the net of
# a pin that has no access point (DRT-1231) and stops, so that the recipe runs the pass again with
# that net rerouted (flow/route_retry.tcl); DRT-1231 stopped the first pass on the partition's
# seventh routed database, on a write-transpose register's scan enable pin
source $::env(FLOW_DIR)/route_retry.tcl
proc detailed_route { args } {
  detailed_route_listing eco $::env(ECO_REROUTE_FILE) {*}$args
}

source $::env(FLOW_DIR)/eco.tcl
