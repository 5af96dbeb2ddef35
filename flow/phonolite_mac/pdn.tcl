add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channel, M7 over everything, M8 and M9 mesh on top
# M5 and M6 at 2.7 um and M7 at 5.4: with M5 and M6 at 5.4 and M7 at 10.8, the second routed try
# dropped 1.27% at the cells and 2.53% at the table macros, whose M4 stripes met an M5 strap every
# 5.4 um, against the top's 1.5%; global routing used 30% of M5, 8% of M6 and 9% of M7 then
# V6 and V7 arrays at the default pitch break the deck's cut spacing, and V8 breaks the GDS wires
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions meet the M7 straps on their M6 supply pins
define_pdn_grid -name partition -macro -cells attribute_bank -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# table macros: M4 stripes to the M5 straps
define_pdn_grid -name table -macro -cells fakeregfile_128x64 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid table -layers {M4 M5}
