source flow/common.tcl
source flow/corners.tcl
read_corner_libraries
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set start [clock seconds]

# GLOBAL ROUTING
# Clock nets stay on M4 and above, whose resistance is close to the M5 wires that the tree was
# built and balanced with. On M2 and M3 the gated columns' branches slewed at 62 to 69 ps.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Capacity is reduced on the lower layers, where pin access and the rails crowd the tracks.
set_global_routing_layer_adjustment M2 $::env(ROUTING_ADJUSTMENT_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTING_ADJUSTMENT_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT_UPPER)
set congestion_report [file rootname $::env(OUT_DB)]_congestion.rpt
pin_access
global_route -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
# The SDC again, now that the parasitics are there (PORT REFERENCES in flow/cts_repair.tcl).
read_sdc $::env(FLOW_SDC)

set report [open [file rootname $::env(OUT_DB)].rpt w]
puts $report "after global routing"
report_corner_slack $report

# REPAIR ON ROUTED PARASITICS
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
global_route -start_incremental
detailed_placement -max_displacement {50 40}
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin 0
global_route -start_incremental
detailed_placement -max_displacement {50 40}
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas -iterations 3 -ratio_margin 20
check_placement -verbose

# REPORT
puts $report "after repair"
report_corner_slack $report
puts $report "max slew           [sta::max_slew_violation_count] violations"
puts $report "max capacitance    [sta::max_capacitance_violation_count] violations"

# CLOCK SLEW ON GLOBAL ROUTING
# Every input pin of the clock network, at the slower corner. In release 1.0 these figures were
# 10 ps under the routed slew at the far leaves of clkbuf_2_2__f_clk and up to 12 ps over it
# elsewhere, so they are read as a guide, not a verdict.
set clock_slews {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
    lappend clock_slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
}
set clock_slews [lsort -real -decreasing -index 0 $clock_slews]
set over 0
foreach row $clock_slews {
  if {[lindex $row 0] > 55} {
    incr over
  }
}
puts $report [format "clock pins         %d, %d over 55 ps" [llength $clock_slews] $over]
foreach row [lrange $clock_slews 0 9] {
  puts $report [format "  %6.1f ps  %s" {*}$row]
}
puts $report "run time           [expr {[clock seconds] - $start}] s"
close $report
set path_report [file rootname $::env(OUT_DB)].rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format end >> $path_report
report_checks -corner fast -path_delay min -group_path_count 5 -format end >> $path_report
puts [exec cat $path_report]

write_guides [file rootname $::env(OUT_DB)].guide
write_stage_database
