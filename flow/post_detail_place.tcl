check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}
