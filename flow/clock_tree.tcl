source flow/common.tcl
source flow/corners.tcl
read_corner_libraries
read_db $::env(IN_DB)
read_constraints
set block [ord::get_db_block]
set start [clock seconds]

# CLOCK GATES
# The gates sit in every gated branch, so they take the clock buffers' threshold voltage.
set gate_suffix [lindex [split $::env(CLOCK_BUFFERS) _] end]
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9p]+_ASAP7_75t)_(L|R)$} $name -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_$gate_suffix]
    incr gates
  }
}
puts "clock gates on ${gate_suffix}: $gates"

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

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree with the clock gates, which it then
# balances against the registers by delaying the whole register tree. Their clock pins come off
# before the tree and go onto the register tree after.
set macro_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend macro_clock_pins [$inst getName] $iterm
      $iterm disconnect
    }
  }
}
puts "macros taken off the tree: [dict size $macro_clock_pins]"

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

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set register_arrivals {}
foreach inst [$block getInsts] {
  if {[string match *DF* [[$inst getMaster] getName]] && $inst ne [$divider_clock getInst]} {
    set arrival [latest_arrival [$inst getName]/CLK]
    if {$arrival ne ""} {
      lappend register_arrivals $arrival
    }
  }
}
set register_arrivals [lsort -real $register_arrivals]
set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
puts [format "register clock arrival: %d registers, %.1f to %.1f ps, median %.1f ps" \
  [llength $register_arrivals] [expr {[lindex $register_arrivals 0] * 1e12}] \
  [expr {[lindex $register_arrivals end] * 1e12}] [expr {$median * 1e12}]]

# MACRO BRANCHES
# Each macro gets a branch of its own: a buffer beside its clock pins, fed from the nearest inner
# buffer of the register tree that is early enough, and delayed to the registers' median arrival.
set branch_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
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
dict for {macro pins} $macro_clock_pins {
  set x 1e9
  set y 0.0
  set count 0
  foreach pin $pins {
    lassign [pin_location $pin] pin_x pin_y
    set x $pin_x
    set y [expr {$y + $pin_y}]
    incr count
  }
  set source $root_net
  set source_location [list [um [expr {[$port_box xMax] + 1000}]] [um [$port_box yMin]]]
  set best_distance 1e18
  foreach buffer $inner {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs([um $buffer_x] - $x) + abs([um $buffer_y] - $y / $count)}]
    if {$distance < $best_distance} {
      set source [[$buffer findITerm Y] getNet]
      set source_location [list [um $buffer_x] [um $buffer_y]]
      set best_distance $distance
    }
  }
  # The buffer goes just outside the macro edge that carries the pins.
  set macro_box [[[lindex $pins 0] getInst] getBBox]
  if {$x - [um [$macro_box xMin]] < [um [$macro_box xMax]] - $x} {
    set x [expr {[um [$macro_box xMin]] - 2}]
  } else {
    set x [expr {[um [$macro_box xMax]] + 1}]
  }
  set branch [add_buffer clkbuf_macro_[expr {[llength $branches] / 3}] $branch_master $source $x [expr {$y / $count}]]
  foreach pin $pins {
    $pin connect [[$branch findITerm Y] getNet]
  }
  lappend branches $branch [lindex $pins 0] $source_location
}
estimate_parasitics -placement
# The delay cells stand beside the source, so that the long wire to the macro is driven by the
# last of them rather than loading the inner buffer.
foreach {branch sample_pin source_location} $branches {
  set input [get_pins [$branch getName]/A]
  set sample [get_full_name [get_pins [[$sample_pin getInst] getName]/[[$sample_pin getMTerm] getName]]]
  set before [latest_arrival $sample]
  set offset [expr {$before - [latest_arrival [get_full_name $input]]}]
  set added [delay_to [list $input] [expr {$median - $offset}] $source_location]
  puts [format "%s: %.1f -> %.1f ps with %d delay buffers" [$branch getName] [expr {$before * 1e12}] \
    [expr {[latest_arrival $sample] * 1e12}] $added]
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
  if {$sample eq ""} {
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

# REPORT
estimate_parasitics -placement
set report [open [file rootname $::env(OUT_DB)].rpt w]
puts $report "run time           [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat [file rootname $::env(OUT_DB)].rpt]

write_stage_database
