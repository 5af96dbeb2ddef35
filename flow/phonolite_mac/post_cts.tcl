# the shared clock tree steps and their repair, with the register domain's chain left out of the
# repair constraints until its shift clock is balanced below
set ::shift_clock_pending 1
source $::env(FLOW_DIR)/post_cts.tcl

# shift clock input of the register domain's clock multiplexer
# the tree builder balances the multiplexer's clk input as a sink of clk, and put a chain of delay
# buffers ahead of it: in the second routed try clk reached that input 311 ps after clk's mean at
# SS, so in shift, where the register domain runs on clk, the domain sat far after the mean (port
# skew 389 ps and hold -489 ps on its chain at sign-off); on that try's tree this step bypassed 28
# buffers and left the domain 3 ps after the mean
# the delay buffers that feed that input alone are bypassed one at a time, nearest the pin first,
# while the domain's registers in shift would stay later than clk's mean, once the shared steps
# and their repair are done; the register domain's chain is then timed and repaired for hold
proc register_domain_root { pin mux } {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set inst [driver_inst $net]
    if { $inst == "NULL" } {
      return 0
    }
    if { [$inst getName] == $mux } {
      return 1
    }
    set net [input_net $inst]
  }
  return 0
}
lassign $::env(SHIFT_CLOCK_MUX) mux_name shift_pin func_pin
set mux [$block findInst $mux_name]
if { $mux == "NULL" } {
  error "shift clock: no instance $mux_name"
}
proc shift_clock_means { mux_name shift_pin func_pin } {
  set clk_total 0.0
  set clk_count 0
  set domain_total 0.0
  set domain_count 0
  foreach pin [all_registers -clock_pins] {
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [register_domain_root $pin $mux_name] } {
      set domain_total [expr { $domain_total + $arrival }]
      incr domain_count
    } else {
      set clk_total [expr { $clk_total + $arrival }]
      incr clk_count
    }
  }
  if { $domain_count == 0 || $clk_count == 0 } {
    error "shift clock: $domain_count registers behind $mux_name, $clk_count others"
  }
  set shift_arrival [get_property [get_pins $mux_name/$shift_pin] arrival_max_rise]
  set func_arrival [get_property [get_pins $mux_name/$func_pin] arrival_max_rise]
  return [list [expr { $clk_total / $clk_count }] \
    [expr { $domain_total / $domain_count - $func_arrival + $shift_arrival }] $domain_count]
}
lassign [shift_clock_means $mux_name $shift_pin $func_pin] clk_mean shift_mean domain_count
puts [format "shift clock: clk registers %.1f ps, %d register-domain registers in shift %.1f ps" \
  $clk_mean $domain_count $shift_mean]
# the delay buffer nearest the multiplexer's shift input on the chain that feeds that input alone,
# looking past other buffers: the seventh try's placement repair put a wire buffer
# (u_reg_clock_mux/wire6816, BUFx10) between the chain and the pin, where this step stopped without
# bypassing any of the 25 delay buffers that feed that input alone, and left the domain 472 ps
# after clk's mean in shift
proc shift_delay_buffer { mux shift_pin } {
  set feed [[$mux findITerm $shift_pin] getNet]
  while { $feed != "NULL" } {
    set driver [driver_inst $feed]
    if { $driver == "NULL" || [llength [$feed getITerms]] != 2 } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [lsearch -exact $::env(CTS_BUF_LIST) $master] >= 0 || [string match *delaybuf* [$driver getName]] } {
      return [$driver getName]
    }
    if { ![string match BUF* $master] } {
      return ""
    }
    set feed [input_net $driver]
  }
  return ""
}
set bypassed 0
while { $shift_mean - $clk_mean >= $::env(UNGATED_TRUNK_TOLERANCE) } {
  set name [shift_delay_buffer $mux $shift_pin]
  if { $name == "" } {
    break
  }
  bypass_buffer $name
  incr bypassed
  lassign [shift_clock_means $mux_name $shift_pin $func_pin] clk_mean shift_mean domain_count
}
puts [format "shift clock: %d buffers bypassed, register domain in shift %.1f ps, clk registers %.1f ps" \
  $bypassed $shift_mean $clk_mean]

# repair once more with the register domain's chain timed at its shift clock
set ::shift_clock_pending 0
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper -hold -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
