# The round's edits on the routed database, as 'signoff help closing' gives an ECO round.
#   hold: an endpoint within the margin takes the slower threshold voltage that its fast sessions
#         chose (the capture flop or the driver, same footprint, so no wire changes), where the
#         slow sessions found the cell's setup slack above the margin with it. An endpoint that
#         would still miss gets a chain of delay buffers at the pin, as many as the deficit to the
#         margin needs and its setup slack at the slow corner allows.
#   slew: each listed driver takes the faster threshold voltage that its session chose; the
#         flavours share footprint and pins, so its wires stay
# Only when a buffer was inserted does the round route: incremental global routing opened before
# the edits, legalisation with every other cell locked, the wires of the changed nets destroyed,
# incremental global routing closed, detailed routing.
source flow/common.tcl
read_libraries
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set start [clock seconds]

proc read_lines {files} {
  set lines {}
  foreach file $files {
    set in [open $file]
    foreach line [split [read $in] \n] {
      if {[llength $line]} {
        lappend lines $line
      }
    }
    close $in
  }
  return $lines
}
set lines [read_lines $::env(FIX_LISTS)]

# The worst hold slack of each endpoint over the modes, and its worst setup slack; each proposed
# swap with its worst hold slack after the swap over the modes, and its least setup slack.
set hold {}
set setup {}
set proposals {}
set swap_setup {}
set fast_lists 0
foreach line $lines {
  lassign $line kind pin slack
  if {$kind eq "wns" && [lindex $line 1] eq "FF"} {
    incr fast_lists
  }
  if {$kind eq "hold" && (![dict exists $hold $pin] || $slack < [dict get $hold $pin])} {
    dict set hold $pin $slack
  }
  if {$kind eq "setup" && (![dict exists $setup $pin] || $slack < [dict get $setup $pin])} {
    dict set setup $pin $slack
  }
  if {$kind eq "holdswap"} {
    lassign $line kind endpoint handle original master before after
    dict lappend proposals $endpoint [list $handle $master $after]
  }
  if {$kind eq "swapsetup"} {
    lassign $line kind handle master least
    set key "$handle $master"
    if {![dict exists $swap_setup $key] || $least < [dict get $swap_setup $key]} {
      dict set swap_setup $key $least
    }
  }
}

# A swap is taken when every fast session proposed it for the endpoint and its setup holds.
proc chosen_swap {endpoint} {
  if {![dict exists $::proposals $endpoint]} {
    return ""
  }
  set entries [dict get $::proposals $endpoint]
  lassign [lindex $entries 0] handle master
  set worst 1e9
  set count 0
  foreach entry $entries {
    if {[lindex $entry 0] eq $handle && [lindex $entry 1] eq $master} {
      incr count
      set worst [expr {min($worst, [lindex $entry 2])}]
    }
  }
  set key "$handle $master"
  if {$count < $::fast_lists || ![dict exists $::swap_setup $key] ||
      [dict get $::swap_setup $key] < $::env(ROUTE_REPAIR_SETUP_MARGIN_PS)} {
    return ""
  }
  return [list $handle $master $worst]
}

set report [open [file rootname $::env(OUT_DB)].rpt w]

# HOLD BY SLOWER FLAVOURS
set hold_swapped {}
set buffered {}
dict for {pin_name slack} $hold {
  set swap [chosen_swap $pin_name]
  if {$swap ne ""} {
    lassign $swap handle master predicted
    set inst [[sta::sta_to_db_pin [sta::find_pin $handle]] getInst]
    set original [[$inst getMaster] getName]
    if {$original ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    dict set hold_swapped [$inst getName] 1
    puts $report [format "hold   %-70s %6.2f ps, %s %s -> %s, %.2f ps expected" $pin_name $slack \
      [$inst getName] $original $master $predicted]
    set slack $predicted
  }
  if {$slack < 0} {
    dict set buffered $pin_name $slack
  } elseif {$swap eq ""} {
    puts $report [format "hold   %-70s %6.2f ps, left: within the margin, no swap taken" $pin_name $slack]
  }
}

# HOLD BY DELAY BUFFERS
set new_cells {}
set touched_nets {}
set hold_left {}
set buffer_cell $::env(FIX_HOLD_BUFFER)
if {[dict size $buffered]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment M2 $::env(ROUTING_ADJUSTMENT_M2)
  set_global_routing_layer_adjustment M3 $::env(ROUTING_ADJUSTMENT_M3)
  set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT_UPPER)
  global_route -start_incremental
}
dict for {pin_name slack} $buffered {
  set deficit [expr {$::env(FIX_HOLD_MARGIN_PS) - $slack}]
  set wanted [expr {int(ceil($deficit / $::env(FIX_HOLD_BUFFER_FAST_PS)))}]
  set setup_slack 1e9
  if {[dict exists $setup $pin_name]} {
    set setup_slack [dict get $setup $pin_name]
  }
  set allowed [expr {int(floor(($setup_slack - $::env(ROUTE_REPAIR_SETUP_MARGIN_PS)) \
    / $::env(FIX_HOLD_BUFFER_SLOW_PS)))}]
  set count [expr {max(0, min($wanted, $allowed))}]
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  set net [$iterm getNet]
  lappend touched_nets [$net getName]
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set before [llength [$block getInsts]]
    insert_buffer -buffer_cell $buffer_cell -load_pins [sta::find_pin $pin_name] \
      -location [list [um $x] [um $y]] -buffer_name fixhold -net_name fixhold_net
    foreach inst [$block getInsts] {
      if {[string match fixhold* [$inst getName]] && [lsearch -exact $new_cells [$inst getName]] < 0} {
        lappend new_cells [$inst getName]
        lappend touched_nets [[[$inst findITerm Y] getNet] getName]
      }
    }
  }
  puts $report [format "hold   %-70s %6.2f ps, %d of %d buffers (setup slack %.1f ps)" \
    $pin_name $slack $count $wanted $setup_slack]
  if {$count < $wanted} {
    lappend hold_left $pin_name
  }
}

# SLEW
# A driver listed in several sessions takes the fastest flavour that any of them chose.
set rank {R 0 L 1 SL 2}
set chosen {}
foreach line $lines {
  lassign $line kind name original master
  if {$kind ne "slew" || $master eq "none"} {
    continue
  }
  regexp {_(R|L|SL)$} $master -> flavour
  if {![dict exists $chosen $name] ||
      [dict get $rank $flavour] > [dict get $rank [lindex [dict get $chosen $name] 1]]} {
    dict set chosen $name [list $master $flavour]
  }
}
set slew_left {}
foreach line $lines {
  lassign $line kind name original master
  if {$kind eq "slew" && ![dict exists $chosen $name] && [lsearch -exact $slew_left $name] < 0} {
    lappend slew_left $name
  }
}
set slew_swapped 0
dict for {name choice} $chosen {
  set inst [[sta::sta_to_db_pin [sta::find_pin $name]] getInst]
  if {[dict exists $hold_swapped [$inst getName]]} {
    puts $report "slew   $name left: its cell was slowed for hold"
    lappend slew_left $name
    continue
  }
  set original [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster [lindex $choice 0]]
  incr slew_swapped
  puts $report "slew   $name $original -> [lindex $choice 0]"
}

# LEGALISATION AND ROUTING
# Only the new buffers move. Swapped cells keep their place and footprint.
set violations 0
set diode_rounds 0
set antenna_nets 0
if {[llength $new_cells]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ROUTING
  foreach name [lsort -unique $touched_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file [file rootname $::env(OUT_DB)]_congestion.rpt
  set drc_report [file rootname $::env(OUT_DB)]_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set diode_rounds 0
  for {set round 0} {$round < 3} {incr round} {
    if {![repair_antennas]} {
      break
    }
    incr diode_rounds
    detailed_route -output_drc $drc_report -verbose 1
  }
  set antenna_report [file rootname $::env(OUT_DB)]_antenna.rpt
  check_antennas -report_file $antenna_report
  if {[file exists $drc_report]} {
    set violations [regexp -all -line {^violation type} [exec cat $drc_report]]
  }
  set antenna_nets [regexp -all -line {^Net } [exec cat $antenna_report]]
}

# REPORT
puts $report "cells added        [llength $new_cells] $new_cells"
puts $report "cells slowed       [dict size $hold_swapped] for hold"
puts $report "cells made faster  $slew_swapped for slew"
puts $report "nets rerouted      [llength [lsort -unique $touched_nets]]"
puts $report "hold endpoints left [llength $hold_left] $hold_left"
puts $report "slew drivers left  [llength $slew_left] $slew_left"
puts $report "diode rounds       $diode_rounds"
puts $report "routing violations $violations"
puts $report "antenna nets       $antenna_nets"
puts $report "edit session       [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat [file rootname $::env(OUT_DB)].rpt]
if {$violations} {
  error "detailed routing left $violations violations"
}

write_stage_database
