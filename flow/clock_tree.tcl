source flow/common.tcl
source flow/corners.tcl
read_corner_libraries
read_db $::env(IN_DB)
read_constraints
set block [ord::get_db_block]
set start [clock seconds]

# CLOCK GATES
# The gates sit in every gated branch. The smallest one slewed at 50 ps into the long wire to its
# subtree, so every gate becomes the stronger SLVT cell. The macro clock gates keep the larger
# cell that placement gave them, since each drives a 25 fF macro clock pin.
proc macro_clock_pin {iterm} {
  return [expr {[[[$iterm getInst] getMaster] isBlock] && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]}]
}
proc drives_macro_clock {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[macro_clock_pin $iterm]} {
      return 1
    }
  }
  return 0
}
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gates 0
set macro_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[drives_macro_clock $inst]} {
    incr macro_gates
    continue
  }
  $inst swapMaster $gate_master
  incr gates
}
puts "clock gates as $::env(CLOCK_GATE_CELL): $gates, macro clock gates kept: $macro_gates"

# TEST MUX
# Synthesis builds the AXI clock's test mux from small gates, whose output slew on the clock
# path is too slow. They are swapped for the stronger SLVT cells of the same function.
set mux_driver [[[$block findNet axi_clk] getFirstOutput] getInst]
set mux_cells [list $mux_driver]
foreach iterm [$mux_driver getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set source [[$net getFirstOutput] getInst]
    if {![string match *DF* [[$source getMaster] getName]]} {
      lappend mux_cells $source
    }
  }
}
foreach cell $mux_cells {
  set name [[$cell getMaster] getName]
  regsub {x1_ASAP7_75t_[LR]$} $name {x2_ASAP7_75t_SL} stronger
  if {$stronger ne $name && [[ord::get_db] findMaster $stronger] ne "NULL"} {
    puts "test mux: [$cell getName] $name -> $stronger"
    $cell swapMaster [[ord::get_db] findMaster $stronger]
  }
}

# DIVIDER AND TEST PATH
# The AXI clock's insertion runs through the divider register, the test mux and a tree of its
# own, so the divider is clocked from the root rather than from a balanced leaf. The tree builder
# would also balance the mux's clock input as a sink, so that input joins the root after the
# tree too, and is then delayed to match the divider path.
set divider_clock [[$block findInst $::env(DIVIDER_REGISTER)] findITerm CLK]
$divider_clock disconnect
set mux_clock_pins {}
foreach iterm [[$block findNet clk] getITerms] {
  if {[lsearch -exact $mux_cells [$iterm getInst]] >= 0} {
    lappend mux_clock_pins $iterm
    $iterm disconnect
  }
}
puts "test mux clock inputs taken off: [llength $mux_clock_pins]"

# MACRO CLOCK GATES
# The tree builder would put the macro clock gates on a tree of their own, which it then balances
# against the registers by delaying the whole register tree. Their clock inputs come off before
# the tree and go onto a branch of the register tree after.
set macro_gate_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![macro_clock_pin $iterm] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is driven by [$gate getName], not a clock gate"
    }
    dict lappend macro_gate_pins [$inst getName] [$gate findITerm CLK]
    [$gate findITerm CLK] disconnect
  }
}
puts "macros whose gates are taken off the tree: [dict size $macro_gate_pins]"

# CLOCK TREE
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) -repair_clock_nets

# ROOT BUFFER
# One strong buffer beside the clock pin drives the trunk to the tree's root, so that the port
# sees a single small load. Its name gets a number appended, so it is found as the port net's
# one load.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_location [list [um [expr {[$port_box xMax] + 1000}]] [um [$port_box yMin]]]
insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [get_nets clk] -location $root_location \
  -buffer_name clkbuf_port -net_name clknet_port
set root_net [[[[lindex [[$block findNet clk] getITerms] 0] getInst] findITerm Y] getNet]
$divider_clock connect $root_net
foreach iterm $mux_clock_pins {
  $iterm connect $root_net
}

# TRUNK
# The trunk from the clock pin to the tree's root slewed at 97 to 100 ps on one wire, so a repeater
# stands halfway.
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [string match clkbuf_0_* [[$iterm getInst] getName]]} {
    set tree_root_pin $iterm
  }
}
lassign [[$tree_root_pin getInst] getLocation] tree_x tree_y
set middle [list [expr {([lindex $root_location 0] + [um $tree_x]) / 2}] \
  [expr {([lindex $root_location 1] + [um $tree_y]) / 2}]]
insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) \
  -load_pins [get_pins [[$tree_root_pin getInst] getName]/A] -location $middle \
  -buffer_name clkbuf_trunk -net_name clknet_trunk

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# REGISTERS ON BUFFER NETS
# The global router keeps a clock net on M4 and above only while it drives no register. The tree
# builder can hang a register on a net of buffers, which then goes to the signal layers: in the
# mended design's first run column_bus[221]_reg sat on clknet_2_3__leaf_clk_regs, whose leaf
# buffers lay 86 um apart along the north row, and that net went to M2 and M3 at 105 ps. Such a
# register moves to the nearest buffer on its net. The early registers that the tree keeps on
# purpose stay.
set moved_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" ||
      [regexp {^clkbuf_(port|trunk)} [[[$net getFirstOutput] getInst] getName]]} {
    continue
  }
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend buffers [$iterm getInst]
    } elseif {[string match *DF* [$master getName]] && [$iterm getInst] ne [$divider_clock getInst] &&
              [lsearch -exact $::env(CLOCK_KEEP_EARLY) [[$iterm getInst] getName]] < 0} {
      lappend registers $iterm
    }
  }
  if {![llength $buffers]} {
    continue
  }
  foreach iterm $registers {
    lassign [pin_location $iterm] x y
    set nearest ""
    foreach buffer $buffers {
      lassign [pin_location [$buffer findITerm A]] buffer_x buffer_y
      set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $buffer
        set nearest_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    incr moved_registers
    puts [format "register on a buffer net: %s of %s to %s, %.1f um away" [[$iterm getInst] getName] \
      [$net getName] [$nearest getName] $nearest_distance]
  }
}
puts "registers moved off buffer nets: $moved_registers"

# LEAF BUFFERS ACROSS A MACRO
# The tree builder places a buffer where its topology puts it and legalisation moves it out of a
# macro to the nearest row, which can be the macro's far side from the buffer's registers. In the
# frozen outline's trial clkbuf_3_2__f_g_column[2].u_column.ra_clk stood east of column 0's bank 0
# macro and its twelve registers 20 um west of it. The global router took that leaf net round the
# macro on M2 and M3 and it slewed at 78.9 ps. A buffer that drives registers, and whose straight
# line to their centre crosses a macro, moves to that centre; the placement step below legalises
# it.
proc crosses_box {x0 y0 x1 y1 box} {
  lassign $box x_min y_min x_max y_max
  set t0 0.0
  set t1 1.0
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  foreach {p q} [list [expr {-$dx}] [expr {$x0 - $x_min}] $dx [expr {$x_max - $x0}] \
                      [expr {-$dy}] [expr {$y0 - $y_min}] $dy [expr {$y_max - $y0}]] {
    if {$p == 0} {
      if {$q < 0} {
        return 0
      }
      continue
    }
    set t [expr {double($q) / $p}]
    if {$p < 0} {
      set t0 [expr {max($t0, $t)}]
    } else {
      set t1 [expr {min($t1, $t)}]
    }
    if {$t0 > $t1} {
      return 0
    }
  }
  return 1
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst findITerm Y] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set count 0
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      lassign [pin_location $iterm] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      incr count
    }
  }
  if {!$count} {
    continue
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  lassign [pin_location [$inst findITerm Y]] buffer_x buffer_y
  set crossed 0
  set inside 0
  foreach box $macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      set inside 1
    } elseif {[crosses_box $buffer_x $buffer_y $x $y $box]} {
      set crossed 1
    }
  }
  # Registers on both sides of a macro can have their centre inside it; the buffer then stays.
  if {!$crossed || $inside} {
    continue
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  incr moved_leaves
  puts [format "leaf buffer across a macro: %s from (%.1f, %.1f) to its %d registers' centre (%.1f, %.1f)" \
    [$inst getName] $buffer_x $buffer_y $count $x $y]
}
puts "leaf buffers moved across a macro: $moved_leaves"

# ARRIVALS
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Latest clock arrival at a pin, in seconds from the clock's edge.
proc latest_arrival {pin_name} {
  sta::find_timing 0
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Buffers go in front of the load pins, one at a time, until the pins' latest arrival reaches
# the target.
proc delay_to {load_pins target location} {
  set added 0
  set sample [get_full_name [lindex $load_pins 0]]
  set step [expr {$::env(CLOCK_DELAY_STEP_PS) * 1e-12}]
  while {[latest_arrival $sample] < $target - $step / 2 && $added < $::env(CLOCK_DELAY_LIMIT)} {
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $load_pins \
      -location $location -buffer_name clkdly -net_name clknet_dly
    incr added
  }
  return $added
}

set register_arrivals {}
set arrival_of [dict create]
foreach inst [$block getInsts] {
  if {[string match *DF* [[$inst getMaster] getName]] && $inst ne [$divider_clock getInst]} {
    set arrival [latest_arrival [$inst getName]/CLK]
    if {$arrival ne ""} {
      lappend register_arrivals $arrival
      dict set arrival_of [$inst getName]/CLK $arrival
    }
  }
}
set register_arrivals [lsort -real $register_arrivals]
set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
puts [format "register clock arrival: %d registers, %.1f to %.1f ps, median %.1f ps" \
  [llength $register_arrivals] [expr {[lindex $register_arrivals 0] * 1e12}] \
  [expr {[lindex $register_arrivals end] * 1e12}] [expr {$median * 1e12}]]

# LATE BRANCHES
# The tree builder balances the clock gates against the register tree with delay buffers, and
# overshoots on the column gates with the largest subtrees: their registers came 45 to 50 ps after
# the median. A delay buffer is taken out where some register below it is late and every register
# below it stays within the removal window under the median afterwards.
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *DF* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]/CLK
      continue
    }
    # Only buffers and gates carry the clock on, and a macro's outputs are data.
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [concat $found [registers_below [$out getNet]]]
      }
    }
  }
  return $found
}
set late_limit [expr {$median + $::env(CLOCK_LATE_WINDOW_PS) * 1e-12}]
set early_limit [expr {$median - $::env(CLOCK_REMOVAL_WINDOW_PS) * 1e-12}]

# Earliest and latest arrival and count of the registers, if one is late and a step earlier
# leaves all of them within the removal window, else nothing.
proc late_only {pins step} {
  set arrivals {}
  foreach pin $pins {
    if {[dict exists $::arrival_of $pin]} {
      lappend arrivals [dict get $::arrival_of $pin]
    }
  }
  set arrivals [lsort -real $arrivals]
  if {![llength $arrivals] || [lindex $arrivals end] <= $::late_limit ||
      [lindex $arrivals 0] - $step < $::early_limit} {
    return {}
  }
  return [list [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}

proc make_earlier {pins step} {
  foreach pin $pins {
    if {[dict exists $::arrival_of $pin]} {
      dict set ::arrival_of $pin [expr {[dict get $::arrival_of $pin] - $step}]
    }
  }
}

set removed {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    set step [expr {[latest_arrival $name/Y] - [latest_arrival $name/A]}]
    set pins [registers_below [[$inst findITerm Y] getNet]]
    set late [late_only $pins $step]
    if {![llength $late]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    make_earlier $pins $step
    lappend removed $name
    puts [format "late branch: %s removed, %d registers from %.1f to %.1f ps before" $name \
      [lindex $late 2] [expr {[lindex $late 0] * 1e12}] [expr {[lindex $late 1] * 1e12}]]
    set changed 1
    break
  }
}
puts "late branches: [llength $removed] delay buffers removed"
estimate_parasitics -placement

# A buffer that also feeds early registers stays, but a load of it whose registers are all late
# moves to the buffer's input. In the first trial of the gated macros delaybuf_10_clk, kept for
# its other loads, put the RA registers of column 3 at 360.9 ps, and clkbuf_leaf_8_clk, which
# drives registers at 285 ps beside a process gate, put that gate's registers at 351.2 ps, both
# over the 350 ps limit.
# The arrivals are measured again first, since the steps above change the tree.
proc bypass_late_loads {} {
  set block [ord::get_db_block]
  foreach pin [dict keys $::arrival_of] {
    set arrival [latest_arrival $pin]
    if {$arrival ne ""} {
      dict set ::arrival_of $pin $arrival
    }
  }
  set bypassed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]] || [regexp {^clkbuf_(port|trunk)} [$inst getName]] ||
        ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set step [expr {[latest_arrival $name/Y] - [latest_arrival $name/A]}]
    set input_net [[$inst findITerm A] getNet]
    set input_has_registers 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isInputSignal] && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        set input_has_registers 1
      }
    }
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set register [string match *DF* [[$load getMaster] getName]]
      if {$register} {
        set below [list [$load getName]/CLK]
      } else {
        set below {}
        if {![regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
          continue
        }
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set below [concat $below [registers_below [$out getNet]]]
          }
        }
      }
      set late [late_only $below $step]
      if {![llength $late]} {
        continue
      }
      # A register turns an inner net into a leaf net, which the global router keeps on the
      # signal layers, so it joins one only to come back under the insertion limit. In the
      # mended design's first run seven bank enable registers at 341 ps joined an inner net
      # whose leaf buffers lay up to 55 um away, and that net went to M2 and M3 at 105 ps.
      if {$register && !$input_has_registers && [lindex $late 1] <= $::env(CLOCK_INSERTION_LIMIT_PS) * 1e-12} {
        puts [format "late load: %s of %s kept, since its input drives no register (%.1f ps)" [$load getName] \
          $name [expr {[lindex $late 1] * 1e12}]]
        continue
      }
      $iterm disconnect
      $iterm connect $input_net
      make_earlier $below $step
      incr bypassed
      puts [format "late load: %s of %s moved to its input, %d registers from %.1f to %.1f ps before" \
        [$load getName] $name [lindex $late 2] [expr {[lindex $late 0] * 1e12}] [expr {[lindex $late 1] * 1e12}]]
    }
  }
  puts "late loads: $bypassed moved ahead of their buffer"
  estimate_parasitics -placement
}
bypass_late_loads

# STRONG BUFFERS
# A buffer whose loads see a slow edge takes the stronger buffer. On late branches the stronger
# buffer made the registers later, so only slew decides. A clock gate of the tree whose loads see
# a slow edge takes the stronger gate: in the trial of the frozen outline the late-load step moved
# five level-3 buffers of an output FIFO entry onto that entry's ICGx3 gate, which then drove six
# BUFx12 over 57 um and slewed at 76.9 ps on global-routing parasitics.
proc strengthen_slow_buffers {} {
  set block [ord::get_db_block]
  set strong_master [[ord::get_db] findMaster $::env(CLOCK_STRONG_BUFFER)]
  set strong_gate [[ord::get_db] findMaster $::env(CLOCK_STRONG_GATE)]
  set strong 0
  set strong_gates 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $::env(CLOCK_GATE_CELL)} {
      set output_pin GCLK
    } elseif {$master eq $::env(CLOCK_BUFFERS) && ![string match clkbuf_port* $name] &&
              ![string match clkbuf_trunk* $name] && $name ne "clkbuf_0_clk"} {
      set output_pin Y
    } else {
      continue
    }
    # The tree builder's dummy loads drive nothing.
    set output_net [[$inst findITerm $output_pin] getNet]
    if {$output_net eq "NULL"} {
      continue
    }
    set slow_edge 0
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] > $::env(CLOCK_SLEW_TARGET_PS)} {
          set slow_edge 1
        }
      }
    }
    if {!$slow_edge} {
      continue
    }
    if {$output_pin eq "GCLK"} {
      $inst swapMaster $strong_gate
      incr strong_gates
      puts "strong gate for a slow edge: $name"
    } else {
      $inst swapMaster $strong_master
      incr strong
    }
  }
  estimate_parasitics -placement
  puts "strong buffers for slow edges: $strong, strong gates: $strong_gates"
}

# REPEATERS
# Where a strong buffer still gives a far load a slow edge, the tree builder has spread its loads
# over a long net (one reached 62.8 ps at a leaf buffer 90 um from its driver). The slow loads
# then take a driver of their own. A repeater would add a stage: in the first trial of the gated
# macros one behind clkbuf_2_0__f_clk_regs put 14 south-west registers at 364.6 ps, over the
# 350 ps insertion limit. So the new driver is a copy of the buffer on the same input net, halfway
# between the input's driver and the slow loads' centre, and a repeater is used only where the
# input has no driver cell.
set repeater_count 0
proc add_repeaters {} {
  set block [ord::get_db_block]
  set repeaters 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_STRONG_BUFFER) || [string match clkdly* [$inst getName]]} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net eq "NULL"} {
      continue
    }
    set slow {}
    set slow_iterms {}
    set x 0.0
    set y 0.0
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] > $::env(CLOCK_REPEATER_SLEW_PS)} {
          lappend slow $pin
          lappend slow_iterms $iterm
          lassign [pin_location $iterm] pin_x pin_y
          set x [expr {$x + $pin_x}]
          set y [expr {$y + $pin_y}]
        }
      }
    }
    if {![llength $slow]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set source [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
    if {$source ne "NULL"} {
      lassign [pin_location $source] source_x source_y
      set x [expr {($source_x + $x / [llength $slow]) / 2}]
      set y [expr {($source_y + $y / [llength $slow]) / 2}]
      set copy [add_buffer clkbuf_rep_$::repeater_count [$inst getMaster] $input $x $y]
      incr ::repeater_count
      foreach iterm $slow_iterms {
        $iterm disconnect
        $iterm connect [[$copy findITerm Y] getNet]
      }
      puts [format "copy of %s for %d slow loads at (%.1f, %.1f)" [$inst getName] [llength $slow] $x $y]
    } else {
      lassign [$inst getLocation] driver_x driver_y
      set x [expr {([um $driver_x] + $x / [llength $slow]) / 2}]
      set y [expr {([um $driver_y] + $y / [llength $slow]) / 2}]
      insert_buffer -buffer_cell $::env(CLOCK_STRONG_BUFFER) -load_pins $slow -location [list $x $y] \
        -buffer_name clkrep -net_name clknet_rep
      puts [format "repeater for %d loads of %s at (%.1f, %.1f)" [llength $slow] [$inst getName] $x $y]
    }
    incr repeaters
  }
  estimate_parasitics -placement
  puts "repeaters for far loads: $repeaters"
}

# Placed buffer on a new clock net.
proc add_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# FAR LOADS
# The macro branches put their first delay buffers beside the inner buffer that feeds them, while
# the same net may go on to leaf buffers far away. In release 1.0 clkbuf_2_2__f_clk drove seven
# buffers within 18 um and three leaf buffers 50 to 63 um east. Routed, the far leaves slewed at
# 63.6 ps, against 45.2 ps estimated from placement and 53.6 ps from global routing, although the
# routed wire's resistance and capacitance were within 5% of the global routing's. The near loads
# hang their capacitance on the start of the far loads' wire. An inner net with loads beside its
# driver and beyond CLOCK_FAR_LOAD_UM, whose far loads slew over CLOCK_SLEW_TARGET_PS, gives the
# far loads a driver of their own: the same cell on the same input net, halfway from the input's
# driver to the far loads' centre. The far loads gain no stage and see a shorter, lighter wire,
# so their edge and their arrival both come earlier.
proc split_far_loads {} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(clkbuf|delaybuf)_} $name] || [regexp {^clkbuf_(port|trunk)} $name] ||
        ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [pin_location [$inst findITerm Y]] driver_x driver_y
    set near {}
    set far {}
    set inner 1
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set inner 0
        break
      }
      lassign [pin_location $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $::env(CLOCK_FAR_LOAD_UM)} {
        lappend far $iterm
      } else {
        lappend near $iterm
      }
    }
    if {!$inner || ![llength $far] || ![llength $near]} {
      continue
    }
    set far_x 0.0
    set far_y 0.0
    set far_pins {}
    foreach iterm $far {
      lassign [pin_location $iterm] x y
      set far_x [expr {$far_x + $x / [llength $far]}]
      set far_y [expr {$far_y + $y / [llength $far]}]
      lappend far_pins [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    set before {}
    foreach pin $far_pins {
      lappend before [format %.1f [get_property [get_pins $pin] slew_max]]
    }
    # A split makes the far leaves earlier as well, which costs setup on the paths that they
    # capture. In sign-off run 10 a split of far loads at 43.9 ps turned an input path into
    # stale_result_reg from +17.9 to -7.6 ps, so only far loads slower than the target are split.
    if {[tcl::mathfunc::max {*}$before] <= $::env(CLOCK_SLEW_TARGET_PS)} {
      continue
    }
    lassign [pin_location [$input getFirstOutput]] source_x source_y
    set x [expr {($source_x + $far_x) / 2}]
    set y [expr {($source_y + $far_y) / 2}]
    set clone [add_buffer ${name}_far [$inst getMaster] $input $x $y]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect [[$clone findITerm Y] getNet]
    }
    estimate_parasitics -placement
    set after {}
    foreach pin $far_pins {
      lappend after [format %.1f [get_property [get_pins $pin] slew_max]]
    }
    puts [format "far loads: %d of %d loads of %s to %s at (%.1f, %.1f), slew %s -> %s ps" [llength $far] \
      [expr {[llength $far] + [llength $near]}] $name [$clone getName] $x $y $before $after]
    incr split
  }
  puts "far loads: $split nets split"
}

# Far loads are split off before the first repeaters too. In the first trial of the gated macros
# a repeater for a south-west leaf 85 um from its driver added a stage in front of 14 registers,
# which then arrived at 364.6 ps, over the 350 ps insertion limit. A split adds no stage.
split_far_loads
strengthen_slow_buffers
add_repeaters

# MACRO BRANCHES
# Each macro gets a branch of its own: a buffer beside the clock gates of its pins, fed from the
# nearest inner buffer of the register tree that is early enough, and delayed until the macro's
# clock pins see the registers' median arrival. The gates' delay of about 30 ps takes the place
# of one delay cell.
set branch_master [[ord::get_db] findMaster $::env(CLOCK_MACRO_BUFFER)]

# Inner buffers of the register tree drive only other buffers. Each branch takes its clock from
# the nearest one, which is early enough for the delay that follows.
proc inner_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set inner 1
    foreach sink [$output getITerms] {
      if {[$sink isInputSignal] && ![string match BUF* [[[$sink getInst] getMaster] getName]]} {
        set inner 0
      }
    }
    if {$inner} {
      lappend found $inst
      set found [concat $found [inner_buffers $output]]
    }
  }
  return $found
}
set inner {}
foreach buffer [inner_buffers $root_net] {
  set arrival [latest_arrival [$buffer getName]/Y]
  if {$arrival ne "" && $arrival < $median - $::env(CLOCK_BRANCH_HEADROOM_PS) * 1e-12} {
    lappend inner $buffer
  }
}
puts "inner buffers of the tree early enough for a branch: [llength $inner]"

set branches {}
set branches_of [dict create]
dict for {macro pins} $macro_gate_pins {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  set source $root_net
  set source_location [list [um [expr {[$port_box xMax] + 1000}]] [um [$port_box yMin]]]
  # A source serves at most CLOCK_BRANCH_FANOUT branches. In the first trial of the gated macros
  # one delay buffer in the middle of the east columns fed seven branches over 40 to 70 um, which
  # put them 50 ps after the median before any delay cell, so they got no delay chain to repeat
  # the wire, and the east branch buffers slewed at up to 64 ps.
  set best_distance 1e18
  set best ""
  foreach buffer $inner {
    if {[dict exists $branches_of $buffer] && [dict get $branches_of $buffer] >= $::env(CLOCK_BRANCH_FANOUT)} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs([um $buffer_x] - $x) + abs([um $buffer_y] - $y)}]
    if {$distance < $best_distance} {
      set source [[$buffer findITerm Y] getNet]
      set source_location [list [um $buffer_x] [um $buffer_y]]
      set best_distance $distance
      set best $buffer
    }
  }
  if {$best ne ""} {
    dict incr branches_of $best
  }
  # The buffer goes on the far side of the gates from the macro.
  set macro_box [[$block findInst $macro] getBBox]
  set side [expr {$x < ([um [$macro_box xMin]] + [um [$macro_box xMax]]) / 2 ? -1 : 1}]
  set branch [add_buffer clkbuf_macro_[expr {[llength $branches] / 3}] $branch_master $source \
    [expr {$x + $side * 3}] $y]
  foreach pin $pins {
    $pin connect [[$branch findITerm Y] getNet]
  }
  set sample ""
  foreach iterm [[$block findInst $macro] getITerms] {
    if {$sample eq "" && [macro_clock_pin $iterm]} {
      set sample $iterm
    }
  }
  lappend branches $branch $sample $source_location
}
estimate_parasitics -placement
# The delay cells are inserted beside the source and then spread evenly along the way to the
# branch buffer. Left at the source, the last of them drove the whole wire to the macro and the
# branch buffer's input slewed at up to 105 ps.
proc spread_chain {branch source_location} {
  set chain {}
  set driver [[[$branch findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match clkdly* [[$driver getInst] getName]]} {
    set chain [linsert $chain 0 [$driver getInst]]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  lassign $source_location source_x source_y
  lassign [$branch getLocation] branch_x branch_y
  set count [llength $chain]
  set index 0
  foreach buffer $chain {
    incr index
    set x [expr {$source_x + ([um $branch_x] - $source_x) * $index / ($count + 1.0)}]
    set y [expr {$source_y + ([um $branch_y] - $source_y) * $index / ($count + 1.0)}]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  }
}
foreach {branch sample_pin source_location} $branches {
  set input [get_pins [$branch getName]/A]
  set sample [get_full_name [get_pins [[$sample_pin getInst] getName]/[[$sample_pin getMTerm] getName]]]
  set before [latest_arrival $sample]
  set offset [expr {$before - [latest_arrival [get_full_name $input]]}]
  set added [delay_to [list $input] [expr {$median - $offset}] $source_location]
  puts [format "%s: %.1f -> %.1f ps with %d delay buffers" [$branch getName] [expr {$before * 1e12}] \
    [expr {[latest_arrival $sample] * 1e12}] $added]
}
foreach {branch sample_pin source_location} $branches {
  spread_chain $branch $source_location
}
estimate_parasitics -placement

# Spreading the chain shortens the wire that its last cell drives, so a branch can come out
# early again (one went from 319.8 to 283.1 ps in the first trial of the gated macros). Each
# branch is delayed once more and spread again.
foreach {branch sample_pin source_location} $branches {
  set input [get_pins [$branch getName]/A]
  set sample [get_full_name [get_pins [[$sample_pin getInst] getName]/[[$sample_pin getMTerm] getName]]]
  set before [latest_arrival $sample]
  set offset [expr {$before - [latest_arrival [get_full_name $input]]}]
  set added [delay_to [list $input] [expr {$median - $offset}] $source_location]
  if {$added} {
    spread_chain $branch $source_location
    estimate_parasitics -placement
    puts [format "%s: %.1f -> %.1f ps with %d more delay buffers" [$branch getName] [expr {$before * 1e12}] \
      [expr {[latest_arrival $sample] * 1e12}] $added]
  }
}
foreach {branch sample_pin source_location} $branches {
  set sample [get_full_name [get_pins [[$sample_pin getInst] getName]/[[$sample_pin getMTerm] getName]]]
  puts [format "%s spread: %.1f ps" [$branch getName] [expr {[latest_arrival $sample] * 1e12}]]
}

# AXI CLOCK
# The AXI ports' budgets count from the AXI registers' mean arrival, while the ready outputs are
# launched by core registers. The divider is delayed until the AXI registers meet the core
# registers' median.
proc first_register_below {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *DF* [[$inst getMaster] getName]]} {
      return [$inst getName]/CLK
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [first_register_below [$out getNet]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}
set axi_register [first_register_below [$block findNet axi_clk]]
set divider_pin [get_pins $::env(DIVIDER_REGISTER)/CLK]
set before [latest_arrival $axi_register]
set offset [expr {$before - [latest_arrival [get_full_name $divider_pin]]}]
set added [delay_to [list $divider_pin] [expr {$median - $offset}] [pin_location $divider_clock]]
# The generated clock's latency is not updated incrementally, so the AXI register's new arrival
# is taken as the divider pin's arrival plus the unchanged path behind it.
set functional_arrival [expr {[latest_arrival [get_full_name $divider_pin]] + $offset}]
puts [format "divider: %s %.1f -> %.1f ps with %d buffers" $axi_register [expr {$before * 1e12}] \
  [expr {$functional_arrival * 1e12}] $added]

# TEST PATH
# In test mode the AXI registers take the clock through the mux's clock input. It is delayed until
# they see the same arrival as through the divider.
set_case_analysis 1 [get_ports test_mode]
set mux_pins {}
foreach iterm $mux_clock_pins {
  lappend mux_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set mux_sample [get_full_name [lindex $mux_pins 0]]
set before [latest_arrival $axi_register]
set offset [expr {$before - [latest_arrival $mux_sample]}]
set added [delay_to $mux_pins [expr {$functional_arrival - $offset}] \
  [pin_location [lindex $mux_clock_pins 0]]]
puts [format "test path: %s %.1f -> %.1f ps in test mode with %d buffers" $axi_register \
  [expr {$before * 1e12}] [expr {([latest_arrival $mux_sample] + $offset) * 1e12}] $added]
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]

# EARLY BRANCHES
# Branches that end well ahead of the median are delayed at their driver's input, which narrows
# the spread from below.
# The AXI readies are core registers with about 150 ps to the AXI pins, so their branches keep
# their early clock.
set kept_early {}
foreach name $::env(CLOCK_KEEP_EARLY) {
  set register [$block findInst $name]
  if {$register eq "NULL"} {
    error "CLOCK_KEEP_EARLY names $name, which is not in the design"
  }
  lappend kept_early [[$register findITerm CLK] getNet]
}
set window [expr {$::env(CLOCK_EARLY_WINDOW_PS) * 1e-12}]
set raised 0
set candidates 0
set early 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sample ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *DF* [[$inst getMaster] getName]] &&
        $inst ne [$divider_clock getInst]} {
      set sample [$inst getName]/CLK
      break
    }
  }
  if {$sample eq "" || [lsearch -exact $kept_early $net] >= 0} {
    continue
  }
  incr candidates
  set arrival [latest_arrival $sample]
  if {$arrival eq "" || $arrival >= $median - $window} {
    continue
  }
  incr early
  set driver_inst [$driver getInst]
  set input [expr {[string match ICG* [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]
  set input_pin [get_pins [$driver_inst getName]/$input]
  set input_arrival [latest_arrival [get_full_name $input_pin]]
  if {$input_arrival eq ""} {
    continue
  }
  set target [expr {$input_arrival + $median - $window - $arrival}]
  incr raised [delay_to [list $input_pin] $target [pin_location [$driver_inst findITerm $input]]]
}
puts "early branches: $raised delay buffers, $candidates leaf nets, $early early"

# PLACEMENT
global_connect
detailed_placement -max_displacement {50 40}
check_placement -verbose

# SLEW AFTER THE BRANCHES
# The macro branches and delay buffers add loads to inner buffers after the strong-buffer and
# repeater steps. In run 6 clkbuf_2_2__f_clk, a BUFx12 that had passed those steps, drove ten loads
# at 51.2 ps estimated here and 63.6 ps once routed. Far loads get their own driver first, and
# both steps run again on the final placement.
estimate_parasitics -placement
split_far_loads
strengthen_slow_buffers
add_repeaters
detailed_placement -max_displacement {50 40}
check_placement -verbose

# REPORT
estimate_parasitics -placement
set report [open [file rootname $::env(OUT_DB)].rpt w]
puts $report "run time           [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat [file rootname $::env(OUT_DB)].rpt]

write_stage_database
