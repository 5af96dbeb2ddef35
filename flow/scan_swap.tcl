set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  error "scan swap: port scan_en not found"
}
set scan_enable_net [$scan_enable_port getNet]
if { $scan_enable_net == "NULL" } {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# flop to scan twin
# swapMaster refuses masters with more pins, so each flop is rebuilt under its own name
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(DFF|SDF|DHL|DLL)} $name] || [string match SDFH* $name] } {
    continue
  }
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt] } {
    lappend missing "[$inst getName] ($name)"
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${inst_name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  incr swapped
}

if { [llength $missing] > 0 } {
  error "scan swap: no scan twin for [llength $missing] flops, first [lindex $missing 0]"
}
puts "scan swap: $swapped flops replaced by SDFH"
