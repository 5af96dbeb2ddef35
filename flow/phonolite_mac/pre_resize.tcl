# the shared repair setup, then the top's own port buffers
source $::env(FLOW_DIR)/pre_resize.tcl

# the partitions' scan_out pins drive the top's scan_out ports straight, and buffer_ports leaves
# those nets alone (func holds the pins by case analysis): sign-off's electrical check found the
# 32 ports without a buffer of their own in the second routed try, so each output port driven by
# a hardened block's pin gets one beside the port
set block_output_buffers 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" } {
    continue
  }
  set port_net [$bterm getNet]
  if { $port_net == "NULL" } {
    continue
  }
  set driver [$port_net getFirstOutput]
  if { $driver == "NULL" || ![[[$driver getInst] getMaster] isBlock] } {
    continue
  }
  set suffix [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$suffix"]
  set driver_net [odb::dbNet_create $block "port_driver_$suffix"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $driver_net
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth]) }]
  set y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr block_output_buffers
}
if { $block_output_buffers == 0 } {
  error "block outputs: no output port is driven by a hardened block's pin, which the top expects"
}
puts "block outputs: $block_output_buffers port buffers added"
