# the top's ECO stage: the shared ECO stage, with its detailed route run again past DRT-1231
# (flow/route_retry.tcl), which stopped that stage on the top's fifth try; the partition's ECO stage
# runs flow/eco.tcl as it stands, and has not met DRT-1231
source $::env(FLOW_DIR)/route_retry.tcl
proc detailed_route { args } {
  detailed_route_retrying eco {*}$args
}
source $::env(FLOW_DIR)/eco.tcl
