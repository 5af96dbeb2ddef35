# the partition's margin step, on the result of its last ECO step: the SRAM inputs' setup margin
# and hold margin inside the partition
#
# SRAM inputs. The requirements keep 45 ps of setup slack on functional SRAM paths, which no earlier
# step aims at: the flow repairs setup to zero. The worst inputs are the write enable and the
# addresses of the macro ports, reached from the read request registers (read_attr_q, read_row_q)
# beside the partition's spine edge through the read path's row compare and the macro port's
# address multiplexer, across the partition to the macros on its outer edge; the macros hang on
# their own branch of the register tree, about 90 ps at SS ahead of those registers' leaves.
# Each cell of the worst path to an input short of the target that is a standard-Vt cell with a
# low-Vt twin takes the twin, which has the same footprint and pins, so that no wire changes; the
# timing is read again after each round.
#
# Hold inside the partition. Flat timing over both levels reads hold at a register here up to
# 3.7 ps worse than the partition alone does (a scan input of the write transpose, behind a gated
# capture clock, at FF), and the extraction of sign-off up to 1.7 ps worse than the flow's; the
# ECO passes repaired to 6 ps. Each endpoint under the hold target whose path starts at a register
# gets a delay buffer ahead of it, while its setup slack keeps 10 ps beyond 50 ps for each buffer
# (the cost of a buffer at SS); below 6 ps it gets one whatever its setup slack. Paths from the
# partition's inputs are left as they are: they are judged at the top against the top's drivers,
# and their buffers were removed where setup was short (flow/eco_bank_final.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/route_retry.tcl
source $::env(FLOW_DIR)/eco_common.tcl
eco_read_routed $::env(ECO_SOURCE_DIR)
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
report_worst_slack -max
report_worst_slack -min

set sram_target 50.0
set hold_target 10.0
set hold_must_fix 6.0
set buffer_cost 50.0
set setup_floor 10.0

# the macros' data and control inputs
proc sram_inputs { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != "fakeram_256x128" } {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if { ![get_property $pin is_clock] } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# the inputs under the target, worst first, as {name slack} pairs
proc sram_short { pins target } {
  set short {}
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && $slack < $target } {
      lappend short [list [get_full_name $pin] $slack]
    }
  }
  return [lsort -real -index 1 $short]
}

proc sram_report { label pins target } {
  set worst 1e30
  set worst_name ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && $slack < $worst } {
      set worst $slack
      set worst_name [get_full_name $pin]
    }
  }
  set short [llength [sram_short $pins $target]]
  puts [format "eco bank margin: %s, SRAM input setup slack %.2f ps at %s, %d inputs under %.1f ps" \
    $label $worst $worst_name $short $target]
  return $worst
}

set masters [eco_masters]
set pins [sram_inputs]
if { [llength $pins] == 0 } {
  error "eco bank margin: no SRAM inputs"
}
sram_report "before" $pins $sram_target

# low-Vt twins by threshold-voltage swap, in rounds
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet */$pattern] {
    dict set dont_use [get_name $cell] 1
  }
}
set swapped {}
for { set round 0 } { $round < 10 } { incr round } {
  set short [sram_short $pins $sram_target]
  if { [llength $short] == 0 } {
    break
  }
  # the cells first, since an edit updates the timing graph under the path objects
  set candidates {}
  foreach item $short {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins [lindex $item 0]] -group_path_count 1] 0]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output" } {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp {^(.*)_ASAP7_75t_R$} $master -> base] } {
        continue
      }
      set twin ${base}_ASAP7_75t_L
      if { [dict exists $dont_use $twin] || [llength [get_lib_cells -quiet */$twin]] == 0 } {
        continue
      }
      # registers stay, since a register's clock-to-output serves every path that it starts
      if { [[$inst getMaster] isSequential] } {
        continue
      }
      dict set candidates [$inst getName] $twin
    }
  }
  if { [dict size $candidates] == 0 } {
    break
  }
  dict for {name twin} $candidates {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    dict set swapped $name $twin
    # the same footprint and pins: the cell stays placed and its wires stay
    dict set masters $name $twin
  }
  sram_report "round $round, [dict size $candidates] cells to low Vt" $pins $sram_target
}
set sram_worst [sram_report "after [dict size $swapped] swaps" $pins $sram_target]
dict for {name twin} $swapped {
  puts "eco bank margin:   $name $twin"
}
report_worst_slack -max
report_worst_slack -min

# hold buffers
remove_fillers
global_route -start_incremental
set buffers {}
set inserted 0
set spared {}
for { set pass 0 } { $pass < 4 } { incr pass } {
  set short {}
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_target] {
    set start [get_property $path startpoint]
    if { [$start is_top_level_port] } {
      continue
    }
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if { ![dict exists $short $name] } {
      dict set short $name [get_property $path slack]
      dict set endpoints $name $pin
    }
  }
  if { [dict size $short] == 0 } {
    break
  }
  set pass_inserted 0
  dict for {name hold} $short {
    set pin [dict get $endpoints $name]
    set carried [expr { [dict exists $buffers $name] ? [dict get $buffers $name] : 0 }]
    if { $hold >= $hold_must_fix } {
      set setup [get_property $pin slack_max]
      if { ![string is double -strict $setup] } {
        set setup 1e30
      }
      if { $setup - $buffer_cost * ($carried + 1) < $setup_floor } {
        dict set spared $name [list $hold $setup]
        continue
      }
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" } {
      error "eco bank margin: endpoint $name has no pin in the database"
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_margin_hold_$inserted -net_name eco_margin_hold_net_$inserted
    dict set buffers $name [expr { $carried + 1 }]
    incr inserted
    incr pass_inserted
  }
  puts "eco bank margin: pass $pass, [dict size $short] register endpoints under $hold_target ps, $pass_inserted buffers"
  if { $pass_inserted == 0 } {
    break
  }
}
puts "eco bank margin: $inserted hold buffers on [dict size $buffers] endpoints"
puts "eco bank margin: [dict size $spared] endpoints left under $hold_target ps for their setup slack"
dict for {name values} $spared {
  puts [format "eco bank margin:   %s hold %.2f ps, setup %.2f ps" $name {*}$values]
}
report_worst_slack -max
report_worst_slack -min
sram_report "after hold buffers" $pins $sram_target

eco_route_changed "eco bank margin" 6_eco_margin $masters {} {}
eco_finish
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
