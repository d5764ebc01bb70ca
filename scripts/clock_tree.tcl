# SETTINGS
set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CORNER slow]
set mode [setting MODE func]
set database [setting DB ""]
set spef [setting SPEF ""]
set report_file [setting OUT ""]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set vt_list [setting VT_LIST "LVT RVT SLVT"]
set macro_names [setting MACRO_NAMES "fakeregfile_128x64 fakeram7_64x28 fakeram7_64x21"]
set latency_limit [setting LATENCY_LIMIT_PS 350]
set divided_limit [setting DIVIDED_LATENCY_LIMIT_PS 420]
set skew_limit [setting SKEW_LIMIT_PS 80]
set divided_clocks [setting DIVIDED_CLOCKS axi_clk]
set macro_clock_pins [setting MACRO_CLOCK_PINS 34]

set lines {}
set failures 0
proc say {line} {
  lappend ::lines $line
  puts $line
}
proc judge {name ok text} {
  if {!$ok} {
    incr ::failures
  }
  say "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
}
proc finish {} {
  say "clock_tree $::corner $::mode: [expr {$::failures ? "FAIL" : "PASS"}] ($::failures failed)"
  if {$::report_file ne "" && [catch {
    set out [open $::report_file w]
    puts $out [join $::lines \n]
    close $out
  } message]} {
    puts "FAIL report: $message"
    exit 1
  }
  exit [expr {$::failures ? 1 : 0}]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Standard cells are read ahead of the macros, so that the session's units are the kit's ps and fF.
proc read_corner_libraries {} {
  set letters [dict get {slow SS typical TT fast FF} $::corner]
  set lib_dir $::platform/lib/NLDM
  source $::platform/liberty_suppressions.tcl
  # The flow's copies of the sequential libraries let the clock through a gate whose SE is tied.
  set seq_dir [setting SEQ_LIB_DIR ""]
  if {$seq_dir eq ""} {
    error "SEQ_LIB_DIR is not set: the flow's sequential libraries are needed"
  }
  foreach vt $::vt_list {
    foreach name [list AO_${vt}_${letters}_nldm_211120.lib.gz INVBUF_${vt}_${letters}_nldm_220122.lib.gz \
                    OA_${vt}_${letters}_nldm_211120.lib.gz SIMPLE_${vt}_${letters}_nldm_211120.lib.gz] {
      read_liberty $lib_dir/asap7sc7p5t_$name
    }
    read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_${letters}_nldm_220123.lib
  }
  # The macros have a typical view only, which every corner reads.
  foreach macro $::macro_names {
    read_liberty $lib_dir/$macro.lib
  }
}

# The edge that clocks the sink, from its clock-to-output or check arcs, else rise.
proc active_edge {vertex} {
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" setup hold}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# {clock {min seconds max seconds}} at one sink, measured from each clock's own edge.
proc sink_arrivals {vertex edge} {
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

proc measure {} {
  if {$::database eq "" || ![file isfile $::database]} {
    error "no database: set DB to an .odb file"
  }
  if {$::corner ni {slow typical fast}} {
    error "CORNER is $::corner, not slow, typical or fast"
  }
  set sdc $::root/constraints/harq_combiner_$::mode.sdc
  if {![file isfile $sdc]} {
    error "no constraints for mode $::mode"
  }
  set in [open $sdc]
  set text [read $in]
  close $in
  if {![regexp {set_max_transition\s+(\S+)\s+-clock_path} $text -> ::slew_limit]} {
    error "the $::mode constraints set no clock-path slew limit"
  }

  # DESIGN AND CONSTRAINTS
  read_corner_libraries
  read_db $::database
  set ::clock_tree_built 1
  read_sdc $sdc
  # With the scan enable held at 1, OpenSTA drops the clock gates' rising edge and the gated
  # registers see no clock. The tree is the same either way, so the hold is lifted here.
  if {$::mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  if {$::spef ne ""} {
    read_spef $::spef
    set parasitics "from [file tail $::spef]"
  } else {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER M5]
    set guided 0
    foreach net [[ord::get_db_block] getNets] {
      if {[llength [$net getGuides]]} {
        incr guided
        break
      }
    }
    if {$guided} {
      estimate_parasitics -global_routing
      set parasitics "estimated from global routing, no SPEF given"
    } else {
      estimate_parasitics -placement
      set parasitics "estimated from placement, no SPEF given"
    }
  }
  sta::find_timing 1
  say "clock_tree $::corner $::mode on [file tail $::database], parasitics $parasitics"

  # CLOCKS
  set clocks {}
  foreach clock [sta::all_clocks] {
    if {![$clock is_virtual]} {
      lappend clocks [sta::get_name $clock]
      if {![$clock is_propagated]} {
        judge "[sta::get_name $clock] propagated" 0 "the clock is ideal"
      }
    }
  }
  if {![llength $clocks]} {
    error "the constraints define no clock"
  }

  # CLOCK TREE PINS
  # OpenSTA keeps a divider's output path out of the clock network, so the fan-in of each
  # generated clock's source pin is added by hand.
  set tree_pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      dict set tree_pins [get_full_name $pin] $pin
    }
  }
  foreach name $clocks {
    set clock [sta::find_clock $name]
    if {![$clock is_generated]} {
      continue
    }
    foreach source [$clock sources] {
      foreach pin [get_fanin -to $source -flat -trace_arcs enabled] {
        dict set tree_pins [get_full_name $pin] $pin
      }
    }
  }

  # SINK ARRIVALS
  # A macro's write clock has only check arcs, so it is no register clock to OpenSTA.
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  dict for {name pin} $tree_pins {
    if {[get_property $pin direction] eq "input" &&
        [get_property [get_cells -of_objects $pin] ref_name] in $::macro_names} {
      dict set sinks $name $pin
    }
  }

  # MACRO CLOCK GATES
  # Every macro clock pin must be driven by the clock gate of its own wrapper (u_macro's
  # siblings), and both pins of that gate must be in the tree's pin list, so that their slew is
  # read below.
  set gated 0
  set macro_pins 0
  set gate_pins {}
  set ungated {}
  dict for {name pin} $sinks {
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance ref_name] ni $::macro_names} {
      continue
    }
    incr macro_pins
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set wrapper [regsub {u_macro$} [get_full_name $instance] {}]
    if {[llength $driver] != 1} {
      lappend ungated $name
      continue
    }
    set gate [get_cells -of_objects $driver]
    set input [get_pins -quiet [get_full_name $gate]/CLK]
    if {![get_property $gate is_clock_gate] || ![string equal -length [string length $wrapper] $wrapper [get_full_name $gate]] ||
        $input eq "" || ![dict exists $tree_pins [get_full_name $driver]] ||
        ![dict exists $tree_pins [get_full_name $input]]} {
      lappend ungated $name
      continue
    }
    incr gated
    lappend gate_pins $input $driver
  }

  # A register that feeds clock logic, such as the divider behind the test-mode mux, starts a
  # clock and is placed near the root on purpose. It is left out of the sinks.
  set generators {}
  dict for {name pin} $tree_pins {
    set instance [get_cells -of_objects $pin]
    set cell [get_lib_cells -quiet -of_objects $instance]
    if {[get_property $pin direction] ne "output" || $cell eq "" || [get_property $cell is_buffer] ||
        [get_property $cell is_inverter] || [get_property $instance is_clock_gate]} {
      continue
    }
    foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs all] {
      set start_name [get_full_name $start]
      if {[dict exists $sinks $start_name]} {
        dict set generators $start_name [dict get $sinks $start_name]
        dict unset sinks $start_name
      }
    }
  }

  set arrivals {}
  set unclocked {}
  dict for {name pin} $sinks {
    set vertex [lindex [$pin vertices] 0]
    set found [sink_arrivals $vertex [active_edge $vertex]]
    if {![dict size $found]} {
      lappend unclocked $name
    }
    dict for {clock times} $found {
      dict set arrivals $clock $name $times
    }
  }

  # CLOCK SLEW AND BUFFERS
  set buffers 0
  set worst_slew -1
  set worst_pin ""
  set slow_pins {}
  dict for {name pin} $tree_pins {
    set slew [get_property $pin slew_max]
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {$cell ne "" && [get_property $pin direction] eq "output" && [sta::is_clock $pin] &&
        ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      incr buffers
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
    if {$slew > $::slew_limit} {
      lappend slow_pins [list $slew $name]
    }
  }

  # TABLE
  say ""
  say [format "%-8s %6s %9s %9s %7s %8s %7s" clock sinks "min (ps)" "max (ps)" limit "skew" limit]
  set figures {}
  foreach name $clocks {
    set limit [expr {$name in $::divided_clocks ? $::divided_limit : $::latency_limit}]
    if {![dict exists $arrivals $name]} {
      say [format "%-8s %6d %9s %9s %7s %8s %7s" $name 0 - - $limit - $::skew_limit]
      dict set figures $name {}
      continue
    }
    set sinks [dict get $arrivals $name]
    set early {}
    set late {}
    dict for {pin times} $sinks {
      lappend early [list [dict get $times min] $pin]
      lappend late [list [dict get $times max] $pin]
    }
    set early [lsort -real -index 0 $early]
    set late [lsort -real -index 0 $late]

    # Skew is the spread of one side's arrivals: early against late would count the derates.
    set spread {}
    foreach side [list $late $early] {
      lappend spread [list [expr {[lindex $side end 0] - [lindex $side 0 0]}] [lindex $side 0 1] \
        [lindex $side end 1]]
    }
    set spread [lindex [lsort -real -index 0 $spread] end]
    dict set figures $name [list $limit [lindex $late end] {*}$spread]
    say [format "%-8s %6d %9s %9s %7s %8s %7s" $name [dict size $sinks] [ps [lindex $early 0 0]] \
      [ps [lindex $late end 0]] $limit [ps [lindex $spread 0]] $::skew_limit]
  }
  dict for {name pin} $generators {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock times} [sink_arrivals $vertex [active_edge $vertex]] {
      say [format "generator %s (%s) at %.1f to %.1f ps, not a sink" $name $clock \
        [expr {[dict get $times min] * 1e12}] [expr {[dict get $times max] * 1e12}]]
    }
  }
  say [format "clock slew %.1f ps at %s, over %d clock tree pins (limit %s)" $worst_slew $worst_pin \
    [dict size $tree_pins] $::slew_limit]
  set gate_slew -1
  set gate_slew_pin ""
  foreach pin $gate_pins {
    if {[get_property $pin slew_max] > $gate_slew} {
      set gate_slew [get_property $pin slew_max]
      set gate_slew_pin [get_full_name $pin]
    }
  }
  say [format "macro clock gates: %d of %d macro clock pins driven by their gate, %d gate pins in the list, worst slew %.1f ps at %s" \
    $gated $macro_pins [llength $gate_pins] $gate_slew $gate_slew_pin]
  say "[llength $slow_pins] clock tree pins over the slew limit"
  foreach entry [lrange [lsort -real -decreasing -index 0 $slow_pins] 0 19] {
    say [format "  %.1f ps at %s" {*}$entry]
  }
  say ""

  # VERDICT
  judge "clock tree" [expr {$buffers > 0}] "$buffers buffers and inverters drive clock nets"
  foreach name $clocks {
    set figure [dict get $figures $name]
    if {![llength $figure]} {
      judge "$name sinks" 0 "no register or macro clock pin is reached"
      continue
    }
    lassign $figure limit latest skew first last
    judge "$name insertion delay" [expr {[ps [lindex $latest 0]] <= $limit}] \
      "[ps [lindex $latest 0]] ps at [lindex $latest 1], limit $limit ps"
    judge "$name skew" [expr {[ps $skew] <= $::skew_limit}] \
      "[ps $skew] ps, earliest $first, latest $last, limit $::skew_limit ps"
  }
  judge "clock slew" [expr {$worst_slew >= 0 && $worst_slew <= $::slew_limit}] \
    [format "%.1f ps at %s, limit %s ps" $worst_slew $worst_pin $::slew_limit]
  set text "$gated of $macro_pins macro clock pins driven by their own gate, $::macro_clock_pins expected"
  if {[llength $ungated]} {
    append text ", not [lindex $ungated 0]"
  }
  judge "macro clock gates" [expr {$gated == $::macro_clock_pins && $macro_pins == $::macro_clock_pins}] $text
  set text "[llength $unclocked] register or macro clock pins see no clock on their active edge"
  if {[llength $unclocked]} {
    append text ", such as [lindex $unclocked 0]"
  }
  judge "clocked sinks" [expr {![llength $unclocked]}] $text
}

if {[catch measure message]} {
  judge "measurement" 0 $message
}
finish
