# One corner and one mode a session, as the sign-off times them, on the parasitics that the round
# extracted with the sign-off's rules and via resistances. The round runs these sessions before
# its edits, to list what the edit session is to mend, and again after them, for its report.
#   fast sessions: hold endpoints within the hold margin, with their slack, and the slower
#                  threshold voltage that mends each without a new wire, if there is one
#   slow sessions: setup slack at the endpoints that the fast sessions listed, and at the pins of
#                  each cell that a slower flavour would change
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

# HOLD ENDPOINTS AND SLOWER FLAVOURS
# A hold endpoint within the margin is first mended by a slower threshold voltage of the same
# footprint, which needs no new wire: the capture flop itself (an RVT scan flop holds its SI and D
# longer), or else the cell that drives the endpoint. The flops are otherwise kept as synthesis
# mapped them (the flow's REPAIR_DONT_USE), so this is the one place where one changes flavour.
# Each candidate is judged here at the endpoint, on the same parasitics, and put back.
proc slower_masters {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(.*)_(SL|L)$} [$master getName] -> base flavour]} {
    return {}
  }
  set names [expr {$flavour eq "SL" ? [list ${base}_L ${base}_R] : [list ${base}_R]}]
  set masters {}
  foreach name $names {
    set candidate [[ord::get_db] findMaster $name]
    if {$candidate ne "NULL" && [$candidate getWidth] == [$master getWidth]} {
      lappend masters $candidate
    }
  }
  return $masters
}
proc output_pin_of {pin} {
  foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $candidate direction] eq "output"} {
      return $candidate
    }
  }
  return ""
}

if {$::env(CORNER) eq "FF"} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(FIX_HOLD_MARGIN_PS)]
  # The paths are read out first, since a swap invalidates them.
  set endpoints {}
  foreach path $paths {
    lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
  }
  foreach endpoint $endpoints {
    lassign $endpoint pin slack
    puts $out [format "hold %s %.2f" [list [get_full_name $pin]] $slack]
    # Candidates, each named by one of its pins: the endpoint's own cell, then the driver.
    set candidates [list $pin]
    set driver [output_pin_of $pin]
    if {$driver ne ""} {
      lappend candidates $driver
    }
    set best ""
    foreach handle $candidates {
      # A port is no cell.
      set iterm [sta::sta_to_db_pin $handle]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      set original [$inst getMaster]
      foreach master [slower_masters $inst] {
        $inst swapMaster $master
        set after [get_property $pin slack_min]
        $inst swapMaster $original
        if {$best eq "" || $after > [lindex $best 3]} {
          set best [list [get_full_name $handle] [$original getName] [$master getName] $after]
        }
        if {$after >= $::env(FIX_HOLD_MARGIN_PS)} {
          break
        }
      }
      if {$best ne "" && [lindex $best 3] >= $::env(FIX_HOLD_MARGIN_PS)} {
        break
      }
    }
    if {$best ne ""} {
      lassign $best handle original master after
      puts $out [format "holdswap %s %s %s %s %.2f %.2f" [list [get_full_name $pin]] [list $handle] \
        $original $master $slack $after]
    }
  }
  puts "$::env(CORNER) $::env(MODE): [llength $endpoints] hold endpoints within $::env(FIX_HOLD_MARGIN_PS) ps"
}

# SETUP AT THE HOLD ENDPOINTS, AND WITH EACH SLOWER FLAVOUR
# The setup figure of a swap is the least setup slack at any pin of the swapped cell.
if {$::env(CORNER) eq "SS" && [info exists ::env(FIX_HOLD_LISTS)]} {
  foreach file $::env(FIX_HOLD_LISTS) {
    set in [open $file]
    foreach line [split [read $in] \n] {
      if {[lindex $line 0] eq "hold"} {
        set pin [sta::find_pin [lindex $line 1]]
        puts $out [format "setup %s %.2f" [list [lindex $line 1]] [get_property $pin slack_max]]
      }
      if {[lindex $line 0] eq "holdswap"} {
        lassign $line kind endpoint handle original master
        set inst [[sta::sta_to_db_pin [sta::find_pin $handle]] getInst]
        set before [$inst getMaster]
        $inst swapMaster [[ord::get_db] findMaster $master]
        set least 1e9
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
            continue
          }
          set cell_pin [sta::find_pin [get_full_name [get_cells -of_objects [sta::find_pin $handle]]]/[[$iterm getMTerm] getName]]
          if {$cell_pin ne "" && $cell_pin ne "NULL" && ![sta::is_clock $cell_pin]} {
            set pin_slack [get_property $cell_pin slack_max]
            if {[string is double -strict $pin_slack]} {
              set least [expr {min($least, $pin_slack)}]
            }
          }
        }
        $inst swapMaster $before
        puts $out [format "swapsetup %s %s %.2f" [list $handle] $master $least]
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
