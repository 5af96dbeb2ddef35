# the top's clock split, an ECO step on the ninth try's chain result ahead of the last step; it names
# that layout's tree buffers, so it is kept for that database and is not a step of the build
#
# sign-off read port register skew of 64.1 ps at SS on the ninth try, against 44.4 ps (5% of the
# period), on 20 of 1,647 port registers; the worst, u_release_queue/arrival_prim[5], sat at
# 551.5 ps against a mean of 487.5 ps. On the chain's routed database, with the flow's extraction at
# SS (scripts/probes/port_leaves.tcl, make probe-top-ports), every such register hangs on a leaf
# below one second-level tree buffer, clkbuf_2_0_0_clk_regs, which drives 19 leaf buffers over
# about 50 by 115 um through 94 fF: its output comes 89 ps after its input's driver, and its nine
# leaves west of x = 165 um, which hold the late port registers of the fetch pipeline, the release
# queue and the primitive table, come about 28 ps after its eight leaves to the east (591 against
# 563 ps mean sink arrival). The tree step's port register step could not help there, since every
# leaf within reach is as late.
#
# this step splits that buffer's load: a second buffer of the tree's cell, on the same input net,
# drives the nine western leaves, and the old buffer keeps the eastern leaves and the southern one.
# On placement parasitics (the same report's trial, with the new buffer beside the old one, at the
# middle, or at the western leaves' centroid), the middle placed the two groups' leaves together,
# 63 ps earlier in the west and 28 ps earlier in the east, and halved the furthest port register's
# offset; it is placed midway between the old buffer and the western leaves' centroid
# the leaves and the buffer are named, since this is an edit of one routed database: a name that
# is missing, or a leaf that the named buffer does not drive, stops the step
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/route_retry.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/port_registers.tcl
set source_dir $::env(ECO_SOURCE_DIR)
eco_read_routed $source_dir
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
report_worst_slack -max
report_worst_slack -min
set port_pins [port_register_clock_pins]
report_port_registers "eco clock: before the split, flow extraction" $port_pins \
  [expr { 0.05 * [get_property [get_clocks clk] period] }]

set split_buffer_name clkbuf_2_0_0_clk_regs
set split_leaf_names {clkbuf_leaf_0_clk_regs clkbuf_leaf_1_clk_regs clkbuf_leaf_2_clk_regs clkbuf_leaf_3_clk_regs
  clkbuf_leaf_4_clk_regs clkbuf_leaf_5_clk_regs clkbuf_leaf_6_clk_regs clkbuf_leaf_7_clk_regs clkbuf_leaf_50_clk_regs}

set block [ord::get_db_block]
set masters [eco_masters]
set split_buffer [$block findInst $split_buffer_name]
if { $split_buffer == "NULL" } {
  error "eco clock: no instance $split_buffer_name"
}
set input_net [[$split_buffer findITerm A] getNet]
set output_net [[$split_buffer findITerm Y] getNet]
if { $input_net == "NULL" || $output_net == "NULL" } {
  error "eco clock: $split_buffer_name is not connected"
}
set leaves {}
set sum_x 0
set sum_y 0
foreach name $split_leaf_names {
  set leaf [$block findInst $name]
  if { $leaf == "NULL" } {
    error "eco clock: no instance $name"
  }
  if { [[$leaf findITerm A] getNet] != $output_net } {
    error "eco clock: $name is not driven by $split_buffer_name"
  }
  lappend leaves $leaf
  lassign [$leaf getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
lassign [$split_buffer getLocation] buffer_x buffer_y
set new_x [expr { ($buffer_x + $sum_x / [llength $leaves]) / 2 }]
set new_y [expr { ($buffer_y + $sum_y / [llength $leaves]) / 2 }]

remove_fillers
global_route -start_incremental
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set new_buffer [odb::dbInst_create $block $master eco_clock_split_0]
$new_buffer setLocation $new_x $new_y
$new_buffer setPlacementStatus PLACED
set new_net [odb::dbNet_create $block eco_clock_split_net_0]
$new_net setSigType CLOCK
if { [$output_net getNonDefaultRule] != "NULL" } {
  $new_net setNonDefaultRule [$output_net getNonDefaultRule]
}
[$new_buffer findITerm A] connect $input_net
[$new_buffer findITerm Y] connect $new_net
foreach leaf $leaves {
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $new_net
}
set dbu [$block getDbUnitsPerMicron]
puts [format "eco clock: %s (%s) at %.1f, %.1f um drives %d leaves of %s, which keeps %d loads" \
  [$new_buffer getName] [$master getName] [expr { $new_x / double($dbu) }] [expr { $new_y / double($dbu) }] \
  [llength $leaves] $split_buffer_name [expr { [llength [$output_net getITerms]] - 1 }]]
global_connect

eco_route_changed "eco clock" 6_eco_clock $masters {} [list [$output_net getName]]
eco_finish
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
