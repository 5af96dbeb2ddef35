suppress_message DPL 387
read_db $::env(MACRO_CHECK_DB)
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getName] == $::env(TAP_CELL_NAME) } {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
puts "macro check: $kept macros and taps"
check_placement -verbose
