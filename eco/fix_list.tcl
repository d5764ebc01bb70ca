# One corner and one mode a session, as the sign-off times them, on the parasitics that the round
# extracted with the sign-off's rules and via resistances. The round runs these sessions before
# its edits, to list what the edit session is to mend, and again after them, for its report.
#   fast sessions: hold endpoints within the hold margin, with their slack
#   slow sessions: setup slack at the endpoints that the fast sessions listed
#   both:          drivers of non-clock pins within the slew margin of their library limit, with
#                  the faster threshold voltage of the same footprint that brings the listed pins
#                  out of the margin, judged here on the same parasitics
source flow/common.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_spef $::env(FIX_SPEF)
# Parasitics before the SDC, as the sign-off reads them (PORT REFERENCES in flow/cts_repair.tcl).
read_sdc $::env(MODE_SDC)
set block [ord::get_db_block]
set out [open $::env(FIX_LIST) w]
puts $out [format "wns %s %s setup %.1f hold %.1f" $::env(CORNER) $::env(MODE) \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# HOLD ENDPOINTS
if {$::env(CORNER) eq "FF"} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(FIX_HOLD_MARGIN_PS)]
  foreach path $paths {
    set pin [get_property $path endpoint]
    puts $out [format "hold %s %.2f" [list [get_full_name $pin]] [get_property $path slack]]
  }
  puts "$::env(CORNER) $::env(MODE): [llength $paths] hold endpoints within $::env(FIX_HOLD_MARGIN_PS) ps"
}

# SETUP AT THE HOLD ENDPOINTS
if {$::env(CORNER) eq "SS" && [info exists ::env(FIX_HOLD_LISTS)]} {
  foreach file $::env(FIX_HOLD_LISTS) {
    set in [open $file]
    foreach line [split [read $in] \n] {
      if {[lindex $line 0] eq "hold"} {
        set pin [sta::find_pin [lindex $line 1]]
        puts $out [format "setup %s %.2f" [list [lindex $line 1]] [get_property $pin slack_max]]
      }
    }
    close $in
  }
}

# SLEW
# The pins are those that the sign-off judges, at their library limits: the timing tool lists the
# pins with the least slew slack, and those within the margin are taken. Outputs count too: the
# sign-off judged an inverter's output whose library gives outputs a limit. Macro pins and the
# outputs of most cells have no limit (or a far one) and so do not come up.
set margin $::env(FIX_SLEW_MARGIN_PS)
with_output_to_variable checks {
  report_check_types -max_slew -max_count 100000 -no_line_splits
}
# driver pin -> list of {pin limit}
set near {}
set listed 0
foreach line [split $checks \n] {
  if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]] ||
      ![string is double -strict [lindex $line 3]]} {
    continue
  }
  incr listed
  lassign $line name limit slew slack
  if {$slack >= $margin} {
    break
  }
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    # A port has no library limit; one listed here would carry a limit from the SDC.
    if {[get_ports -quiet $name] eq ""} {
      error "slew: $name is neither a pin nor a port of the design"
    }
    continue
  }
  # Clock pins are the own clock tree check's, at its tighter limit.
  if {[sta::is_clock $pin]} {
    continue
  }
  set driver ""
  foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $candidate direction] eq "output"} {
      set driver [get_full_name $candidate]
    }
  }
  if {$driver ne ""} {
    dict lappend near $driver [list $name $limit]
  }
}
if {!$listed} {
  error "slew: the timing tool listed no slew check"
}

# The worst slack over a driver's listed pins, as the session times them now.
proc worst_slack {pins} {
  set worst 1e9
  foreach entry $pins {
    lassign $entry name limit
    set worst [expr {min($worst, $limit - [get_property [sta::find_pin $name] slew_max])}]
  }
  return $worst
}
set drivers [dict keys $near]
dict for {driver pins} $near {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [sta::find_pin $driver]]]
  set original [$inst getMaster]
  set before [worst_slack $pins]
  set chosen ""
  set after $before
  if {[regexp {^(.*)_(R|L)$} [$original getName] -> base flavour]} {
    set flavours [expr {$flavour eq "R" ? {L SL} : {SL}}]
    foreach flavour $flavours {
      set master [[ord::get_db] findMaster ${base}_$flavour]
      if {$master eq "NULL" || [$master getWidth] != [$original getWidth]} {
        continue
      }
      set banned 0
      foreach pattern $::env(REPAIR_DONT_USE) {
        if {[string match $pattern [$master getName]]} {
          set banned 1
        }
      }
      if {$banned} {
        continue
      }
      $inst swapMaster $master
      set after [worst_slack $pins]
      set chosen [$master getName]
      $inst swapMaster $original
      if {$after >= $margin} {
        break
      }
    }
  }
  if {$chosen eq ""} {
    set chosen none
  }
  # The figures are the worst slew slack over the listed pins, before and with the swap.
  puts $out [format "slew %s %s %s %.1f %.1f" [list $driver] [$original getName] $chosen $before $after]
}
puts "$::env(CORNER) $::env(MODE): [llength $drivers] drivers of pins within $::env(FIX_SLEW_MARGIN_PS) ps of the slew limit"
close $out
