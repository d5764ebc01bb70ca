source flow/common.tcl
read_db $::env(IN_DB)

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, the kit's M5 and M6 straps, then M7 to M9 over everything. The block's
# supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(TOP_SUPPLY_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The register-file macros draw 2.5 mW each. At a 21.6 um pitch above M6 they dropped 3.6% to 3.7%
# through the M6 straps between two M7 straps, and at 10.8 um 1.9% to 2.1%.
set upper_pitch $::env(PDN_UPPER_PITCH)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch $upper_pitch -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $upper_pitch -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $upper_pitch -offset 2.7 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the deck's cut spacing on V6 and V8, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# M5 straps cross the macros' M4 supply bars and join the core's M6 straps above them.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram7_64x28 fakeram7_64x21} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.8
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# REPORT
set report [open [file rootname $::env(OUT_DB)].rpt w]
foreach net {VDD VSS} {
  set wires 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    incr wires [llength [$swire getWires]]
  }
  puts $report "$net special wires and vias: $wires"
}
close $report

write_stage_database
