source flow/common.tcl
read_stage_database
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set start [clock seconds]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# Timing sees the extracted parasitics only once they are read back.
set spef [file rootname $::env(OUT_DB)].spef
write_spef $spef
read_spef $spef

# A session with both corners mixes the AXI clock's generated latency between them, so this one
# has the slow corner alone.
proc report_slack {report title} {
  puts $report [format "%-14s setup WNS %7.1f ps  TNS %9.1f ps" $title [sta::worst_slack -max] \
    [sta::total_negative_slack -max]]
}
set report [open [file rootname $::env(OUT_DB)].rpt w]
report_slack $report "before the ECO"

# THRESHOLD VOLTAGE SWAPS
# Cells on the slow corner's failing paths move to the next faster threshold voltage. The flavours
# of a cell share its footprint and pins, so the routed wires stay as they are and no cell moves.
# Sequential cells stay as synthesis mapped them, and hold buffers as repair chose them.
set faster {_R _L _L _SL}
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)(_R|_L)$} $name -> base flavour]} {
    return ""
  }
  set target $base[dict get $::faster $flavour]
  foreach pattern $::env(REPAIR_DONT_USE) {
    if {[string match $pattern $target] || [string match $pattern $name]} {
      return ""
    }
  }
  set master [[ord::get_db] findMaster $target]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    return ""
  }
  return $master
}

set swapped {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN_PS)]
  if {![llength $paths]} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [string match hold* [$inst getName]]} {
        continue
      }
      set master [faster_master $inst]
      if {$master ne ""} {
        if {[dict exists $swapped [$inst getName]]} {
          dict set swapped [$inst getName] [list [lindex [dict get $swapped [$inst getName]] 0] [$master getName]]
        } else {
          dict set swapped [$inst getName] [list [[$inst getMaster] getName] [$master getName]]
        }
        $inst swapMaster $master
        incr changed
      }
    }
  }
  puts [format "round %d: %d paths under %.0f ps, %d cells swapped" $round [llength $paths] \
    $::env(ECO_SETUP_MARGIN_PS) $changed]
  if {!$changed} {
    break
  }
}

# REPORT
report_slack $report "after the ECO"
puts $report "cells swapped      [dict size $swapped]"
dict for {name masters} $swapped {
  puts $report "  $name [lindex $masters 0] -> [lindex $masters 1]"
}
puts $report "run time           [expr {[clock seconds] - $start}] s"
close $report
set path_report [file rootname $::env(OUT_DB)].rpt
report_checks -path_delay max -group_path_count 5 -format end >> $path_report
puts [exec cat $path_report]

write_stage_database
