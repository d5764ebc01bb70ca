source flow/common.tcl
read_stage_database
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set start [clock seconds]

# EXTRACTION
# Timing sees the extracted parasitics only once they are read back.
set spef [file rootname $::env(OUT_DB)].spef
extract_routed_parasitics $spef
read_spef $spef
# The SDC again, now that the parasitics are there (PORT REFERENCES in flow/cts_repair.tcl).
read_sdc $::env(FLOW_SDC)

# A session with both corners mixes the AXI clock's generated latency between them, so this one
# has the slow corner alone. The figures are taken from the worst path to each endpoint: OpenSTA's
# worst_slack and total_negative_slack, which it keeps up to date from change to change, read
# -1,351.7 ps and -310,895.8 ps after this stage's swaps on the routed database of 248c12a, where
# the worst path to every endpoint met (+5.7 ps).
proc report_slack {report title} {
  set wns ""
  set tns 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max 1e30] {
    set slack [get_property $path slack]
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
  }
  if {$wns eq ""} {
    error "no timed path for the report"
  }
  puts $report [format "%-14s setup WNS %7.1f ps  TNS %9.1f ps" $title $wns $tns]
}
set report [open [file rootname $::env(OUT_DB)].rpt w]
report_slack $report "before repair"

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
proc record_swap {inst master} {
  set name [$inst getName]
  set original [[$inst getMaster] getName]
  if {[dict exists $::swapped $name]} {
    set original [lindex [dict get $::swapped $name] 0]
  }
  dict set ::swapped $name [list $original [$master getName]]
  $inst swapMaster $master
}

# HOLD
# The fast sessions named the cells on paths within the hold margin, and the launching register of
# such a path where no cell can be slowed. Each goes to RVT, or failing that LVT, where its output
# keeps the setup margin here, and setup swaps leave it alone.
set slowed {}
set fast_slew_drivers {}
set hold_candidates {}
foreach file $::env(REPAIR_CANDIDATE_FILES) {
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[lindex $line 0] eq "slew"} {
      lappend fast_slew_drivers [lindex $line 1]
      continue
    }
    if {![llength $line]} {
      continue
    }
    if {[llength $line] != 3 || [lindex $line 0] ne "hold"} {
      error "$file: line not understood: $line"
    }
    lassign $line kind name pin_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$file names $name, which is not in the design"
    }
    dict set hold_candidates $name 1
    if {[dict exists $slowed $name] || ![regexp {^(.*)_(SL|L)$} [[$inst getMaster] getName] -> base]} {
      continue
    }
    set original [$inst getMaster]
    foreach flavour {R L} {
      set master [[ord::get_db] findMaster ${base}_$flavour]
      if {$master eq "NULL" || $master eq $original || [$master getWidth] != [$original getWidth]} {
        continue
      }
      $inst swapMaster $master
      if {[get_property [sta::find_pin $pin_name] slack_max] >= $::env(ROUTE_REPAIR_SETUP_MARGIN_PS)} {
        $inst swapMaster $original
        record_swap $inst $master
        dict set slowed $name 1
        break
      }
      $inst swapMaster $original
    }
  }
  close $in
}
set hierarchical [llength [lsearch -all -glob [dict keys $hold_candidates] *.*]]
puts "hold: [dict size $hold_candidates] candidates, $hierarchical with hierarchical names, [dict size $slowed] cells slowed"

# SETUP
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ROUTE_REPAIR_SETUP_MARGIN_PS)]
  if {![llength $paths]} {
    break
  }
  # The paths are read out first, since a swap invalidates them.
  set output_pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [lsearch -exact $output_pins [get_full_name $pin]] < 0} {
        lappend output_pins [get_full_name $pin]
      }
    }
  }
  set changed 0
  foreach pin_name $output_pins {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [string match hold* [$inst getName]] || [dict exists $slowed [$inst getName]]} {
      continue
    }
    set master [faster_master $inst]
    if {$master ne ""} {
      record_swap $inst $master
      incr changed
    }
  }
  puts [format "round %d: %d paths under %.0f ps, %d cells swapped" $round [llength $paths] \
    $::env(ROUTE_REPAIR_SETUP_MARGIN_PS) $changed]
  if {!$changed} {
    break
  }
}

# SLEW
# Drivers of pins within the margin of the slew limit, here at the slow corner and in the fast
# sessions, get a faster threshold voltage. Hold cells that were just slowed keep theirs.
set_max_transition [expr {$::env(LIBRARY_SLEW_LIMIT_PS) - $::env(ROUTE_REPAIR_SLEW_MARGIN_PS)}] \
  [current_design]
set slew_fixes 0
set slew_left {}
set slew_drivers [slew_drivers]
set slew_from_outputs $::slew_output_drivers
foreach name [lsort -unique [concat $slew_drivers $fast_slew_drivers]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [dict exists $slowed $name]} {
    lappend slew_left $name
    continue
  }
  set master [faster_master $inst]
  if {$master eq ""} {
    lappend slew_left $name
    continue
  }
  record_swap $inst $master
  incr slew_fixes
}
puts "slew: $slew_fixes drivers made faster, [llength $slew_left] left as they are: $slew_left"

# REPORT
report_slack $report "after repair"
puts $report "hold candidates    [dict size $hold_candidates], $hierarchical with hierarchical names"
set hierarchical_slowed [lsearch -all -inline -glob [dict keys $slowed] *.*]
puts $report "cells slowed       [dict size $slowed], [llength $hierarchical_slowed] with hierarchical names $hierarchical_slowed"
puts $report "slew drivers       [llength [lsort -unique [concat $slew_drivers $fast_slew_drivers]]], $slew_from_outputs from output pins at the slow corner"
puts $report "slew drivers left  [llength $slew_left] $slew_left"
puts $report "cells swapped      [dict size $swapped]"
dict for {name masters} $swapped {
  puts $report "  $name [lindex $masters 0] -> [lindex $masters 1]"
}
puts $report "run time           [expr {[clock seconds] - $start}] s"
close $report
set path_report [file rootname $::env(OUT_DB)].rpt
report_checks -path_delay max -group_path_count 5 -format end >> $path_report
puts [exec cat $path_report]

# SWAP LIST
# Extraction drops the router's patch wires, so this database is not written. The swaps are applied
# to the routed database in a session of their own.
set out [open [file rootname $::env(OUT_DB)]_swaps.txt w]
dict for {name masters} $swapped {
  # A list, so that the escapes of a hierarchical name survive the reading.
  puts $out [list $name [lindex $masters 1]]
}
close $out
