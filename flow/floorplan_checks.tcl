# tie cells placed by the floorplan step sit at the macros' unplaced origins, so global placement places them afresh
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus NONE
  }
}

# check_placement judges every cell, and only macros and taps are placed here, so it runs on a scratch copy without the rest
set ::env(MACRO_CHECK_DB) $::env(OBJECTS_DIR)/macro_check.odb
write_db $::env(MACRO_CHECK_DB)
puts [exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::env(FLOW_DIR)/macro_check.tcl 2>@1]

foreach net {VDD VSS} {
  check_power_grid -net $net
}
