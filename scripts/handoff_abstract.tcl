set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

# NETLISTS
# Taps, fillers and decaps carry no logic, so the plain netlist leaves them out. The LVS netlist
# keeps every instance with its supply pins, because decaps hold devices and taps tie the wells.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(OUT_NETLIST)
write_verilog -include_pwr_gnd $::env(OUT_LVS_NETLIST)

# ABSTRACT
write_abstract_lef $::env(OUT_LEF)
