source flow/common.tcl
read_db $::env(IN_DB)
set start [clock seconds]

# DETAILED ROUTING
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_report [file rootname $::env(OUT_DB)]_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# ANTENNAS
# A diode placed here needs another routing pass, so the loop stops when none is added.
for {set round 0} {$round < 3} {incr round} {
  if {![repair_antennas]} {
    break
  }
  detailed_route -output_drc $drc_report -verbose 1
}
set antenna_report [file rootname $::env(OUT_DB)]_antenna.rpt
check_antennas -report_file $antenna_report

# REPORT
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^violation type} [exec cat $drc_report]]
}
set report [open [file rootname $::env(OUT_DB)].rpt w]
puts $report "routing violations [expr {$violations}]"
puts $report "run time           [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat [file rootname $::env(OUT_DB)].rpt]

write_stage_database
