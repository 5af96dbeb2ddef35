# the partition's last ECO step, on the result of its ECO passes: hold buffer removal on paths from
# its inputs that are short of setup
#
# on the seventh pass's result, sign-off read setup -1.25 ps at SS (func and bist) on two
# endpoints, write_data[54] to write_data_q[54] and write_data[23] to write_data_q[23], each behind
# eight BUFx2 (port buffer, four of the flow's hold buffers, three of the ECO passes'), with hold
# +15.9 and +15.4 ps at FF; the registers hang on clkbuf_leaf_12_clk_regs, whose feed wire from
# clkbuf_1_1__f_clk_regs gives it 76 ps at both SS and FF, so they are clocked 15.6 ps before the
# mean register at SS and 54.3 ps after it at FF, and hold at FF asks for about 70 ps of buffers,
# which take about 160 ps at SS
# the ECO passes remove a hold buffer only where 10 ps of hold stays (HOLD_SLACK_MARGIN) and add
# them below 6 ps, the margin that flat timing takes from hold inside a block; a path from a
# partition input is judged at the top on the partition's timing views against the top's own
# drivers, where the top's ECO steps hold to their own target, so here a buffer on such a path may
# go while 3 ps of hold stay, against the 0.5 ps by which the flow's extraction and sign-off read
# hold apart
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/route_retry.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/eco_removal.tcl
eco_read_routed $::env(ECO_SOURCE_DIR)
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
report_worst_slack -max
report_worst_slack -min

set masters [eco_masters]
# removed before the incremental router starts, which stops on a removed buffer's pin (GRT-0703)
lassign [eco_hold_removal {(^|/)(hold[0-9]+|eco_hold_[0-9]+)$} 3.0 5.0 2 "eco bank final" 1] removed removed_nets
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental
set nets [eco_mark_nets $removed_nets]
eco_route_changed "eco bank final" 6_eco_final $masters {} $nets
eco_finish
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
