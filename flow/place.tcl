source flow/common.tcl
read_stage_database
read_constraints
set block [ord::get_db_block]
set start [clock seconds]

# PORT BUFFERS
# buffer_ports skips inputs under case analysis, so test_mode gets its buffer by hand.
buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)
insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets test_mode] \
  -buffer_name input_test_mode -net_name test_mode_buffered
estimate_parasitics -placement

# REPAIR AT THE SLOW CORNER
repair_design -verbose
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -verbose

# MACRO CLOCK GATES
# Each macro clock pin has a gate of its own in the macro's wrapper. On a 25 fF pin the tree's
# usual gate slews at about 90 ps at the slow corner, so these gates take the large cell. Each is
# placed just outside the macro's halo at the height of the pin that it drives, the two gates of
# a register file in neighbouring rows, so that the gated net stays a few microns long.
set gate_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE_CELL)]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [um [$row_height getHeight]]
set core_bottom [um [[$block getCoreArea] yMin]]
set placed_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  set taken {}
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is driven by [$gate getName], not a clock gate"
    }
    $gate swapMaster $gate_master
    set pin_box [$iterm getBBox]
    set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set gate_width [um [$gate_master getWidth]]
    if {$pin_x - [um [$macro_box xMin]] < [um [$macro_box xMax]] - $pin_x} {
      set x [expr {[um [$macro_box xMin]] - $::env(MACRO_HALO) - $gate_width - 0.2}]
    } else {
      set x [expr {[um [$macro_box xMax]] + $::env(MACRO_HALO) + 0.2}]
    }
    set row [expr {int(floor(($pin_y - $core_bottom) / $row_height))}]
    while {[lsearch -exact $taken $row] >= 0} {
      incr row -1
    }
    lappend taken $row
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$core_bottom + $row * $row_height}]]
    $gate setPlacementStatus PLACED
    incr placed_gates
  }
}
puts "macro clock gates as $::env(MACRO_CLOCK_GATE_CELL) beside their pins: $placed_gates"

# REGISTERS BESIDE THEIR INPUT LOGIC
# Global placement can leave a register far from the logic that drives its D pin, next to the
# loads of its output, when the D path meets with ideal clocks. After the tree such a path is
# judged against the port reference, up to 40 ps later than an early register's clock, and the
# long last net also raises the setup time. A register within REGISTER_PULL_SLACK_PS of setup at
# its D pin, more than REGISTER_PULL_UM from its D driver and with REGISTER_PULL_Q_SLACK_PS to
# spare at its output moves onto that driver, and detailed placement below puts it beside it.
set pulled 0
foreach pin [get_pins */D] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack > $::env(REGISTER_PULL_SLACK_PS)} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set output_slack INF
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    set output_slack [get_property $output slack_max]
  }
  if {$output_slack ne "INF" && $output_slack < $::env(REGISTER_PULL_Q_SLACK_PS)} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  set distance [um [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
  if {$distance <= $::env(REGISTER_PULL_UM)} {
    continue
  }
  $inst setLocation $driver_x $driver_y
  puts [format "register %s: D slack %.1f ps, %.1f um from [[$driver getInst] getName], output slack %s ps" \
    $name $slack $distance $output_slack]
  incr pulled
}
puts "registers moved beside their input logic: $pulled"

# DETAILED PLACEMENT
# A pin channel is 33.6 um deep, more than the default 100 rows of vertical search, so a
# crowded channel can only be emptied with a longer reach.
detailed_placement -max_displacement {50 40}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORT
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]

set report [open [file rootname $::env(OUT_DB)].rpt w]
puts $report [format "worst setup slack  %.1f ps (SS, ideal clocks)" \
  [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "total negative     %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report "setup violations   [sta::endpoint_violation_count max]"
puts $report "max slew           [sta::max_slew_violation_count] violations"
puts $report "max capacitance    [sta::max_capacitance_violation_count] violations"
puts $report "cells              $cells (without taps)"
puts $report "macro clock gates  $placed_gates"
puts $report "registers moved    $pulled"
puts $report [format "SLVT share         %.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell area          %.1f um2 (with taps)" $cell_area]
puts $report [format "utilisation        %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_um2}]]
puts $report "run time           [expr {[clock seconds] - $start}] s"
close $report
report_checks -path_delay max -group_path_count 5 -format end >> [file rootname $::env(OUT_DB)].rpt
puts [exec cat [file rootname $::env(OUT_DB)].rpt]

write_stage_database
