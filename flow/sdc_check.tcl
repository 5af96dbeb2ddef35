foreach lib_file $::env(SLOW_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(SDC_CHECK_DB)

utl::redirectStringBegin
read_sdc $::env(SDC_CHECK_FILE)
set report [utl::redirectStringEnd]

set warnings 0
foreach line [split $report "\n"] {
  if { [regexp -nocase {warning|error} $line] } {
    puts "[file tail $::env(SDC_CHECK_FILE)]: $line"
    incr warnings
  }
}
puts "[file tail $::env(SDC_CHECK_FILE)]: $warnings warnings"
exit [expr { $warnings > 0 }]
