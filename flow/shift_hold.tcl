source flow/common.tcl
read_fast_libraries
# The functional repair has just written the stage's database, which this session repairs again.
read_db $::env(OUT_DB)
set block [ord::get_db_block]

# SHIFT MODE AT THE FAST CORNER
# In shift mode the AXI registers are clocked through the test-mode mux, later than the mean
# arrival that the ports' zero minimum delay counts from, so their input paths need hold cells
# that the functional session does not see. Only paths from ports are repaired here, so that no
# register-to-register path of the functional mode gains delay. The margin is wider than the
# other stages' because in sign-off run 11 the path from scan_in[10] to a write address register
# of column 1 came out of routing 15 ps under its 10 ps from here, at -5.2 ps.
set ::clock_tree_built 1
read_sdc constraints/harq_combiner_shift.sdc
set_false_path -hold -from [all_registers -clock_pins]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(REPAIR_DONT_USE)
estimate_parasitics -placement
# The SDC again, now that the parasitics are there (PORT REFERENCES in flow/cts_repair.tcl).
read_sdc constraints/harq_combiner_shift.sdc

set report [open [file rootname $::env(OUT_DB)]_shift_hold.rpt w]
puts $report [format "shift, fast, before  hold WNS %7.1f ps  TNS %9.1f ps" [sta::worst_slack -min] \
  [sta::total_negative_slack -min]]
repair_timing -hold -hold_margin $::env(PORT_HOLD_MARGIN_PS) -setup_margin 0 -verbose
detailed_placement -max_displacement {50 40}
check_placement -verbose
estimate_parasitics -placement
puts $report [format "shift, fast, after   hold WNS %7.1f ps  TNS %9.1f ps" [sta::worst_slack -min] \
  [sta::total_negative_slack -min]]
close $report
report_checks -path_delay min -group_path_count 5 -format end >> [file rootname $::env(OUT_DB)]_shift_hold.rpt
puts [exec cat [file rootname $::env(OUT_DB)]_shift_hold.rpt]

write_db $::env(OUT_DB)
