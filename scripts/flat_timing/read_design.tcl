set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# inputs
foreach name {FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_SDC} {
  if { ![file readable $::env($name)] } {
    error "flat timing: $name $::env($name) is missing"
  }
}

# libraries of the corner
# the macros have only a typical view, which serves every corner under a 10% derate
set lib_dir $::env(FLAT_LIB_DIR)
foreach vt {L R SL} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$stamp.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# both levels, the partition linked from its own netlist
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes phonolite_mac

set banks [get_cells -filter "ref_name==attribute_bank" *]
if { [llength $banks] != 4 } {
  error "flat timing: [llength $banks] attribute_bank instances at the top, 4 expected"
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
}

# clock gates held open
# with SE at 1 OpenSTA passes only the falling edge through the gate's conditional arc, so its
# registers go untimed. SE is set to 0 on the gates alone, which leaves the enable unknown and
# passes both edges. The enable's own gating check is then timed too, which only adds checks.
# The gates are opened before the constraints are read, since the port budgets take the mean clock
# arrival over the registers that the clock reaches at that point: the registers behind the gates
# then count in every mode, as they do at sign-off.
set gates [get_cells -hier -filter "ref_name=~ICG*" *]
foreach gate $gates {
  set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
}
puts "flat timing: [llength $gates] clock gates held open by SE at 0 in $mode"

# constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
# the partition's RAMs carry the same 10% as in the partition's own constraints, which are not read here
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
