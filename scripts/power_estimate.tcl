# Run as: POWER_DB=... POWER_LIBS="..." POWER_ACTIVITY=... POWER_OUT=DIR/instances.tsv PLATFORM_DIR=... \
#   openroad -no_init -no_splash -threads 4 -exit scripts/power_estimate.tcl
foreach name {POWER_DB POWER_LIBS POWER_ACTIVITY POWER_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
if {![info exists ::env(POWER_SDC)]} {
  set ::env(POWER_SDC) constraints/harq_combiner_func.sdc
}
set out_dir [file dirname $::env(POWER_OUT)]
file mkdir $out_dir

# Standard cells come first, so that the session's units are the kit's ps and fF.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr routed_nets
  }
}
if {$routed_nets > 0} {
  set parasitics "global routing ($routed_nets nets with guides)"
  estimate_parasitics -global_routing
} else {
  set parasitics "placement (the database has no routing guides)"
  estimate_parasitics -placement
}
puts "parasitics from $parasitics"

# CONSTRAINTS
# Only the port loads and drivers of the SDC are applied, and the clk period is read from it. With
# a clock defined, the timer gives every pin of the clock network 2 / period whatever its annotation,
# so gated branches would run at the full rate. This session cannot delete clocks once read (it
# crashes in the activity search), so none are created, as in the sign-off's power run.
set clock_period ""
set stream [open $::env(POWER_SDC)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(set_load|set_driving_cell)\s} $line]} {
    eval $line
  }
  regexp {^\s*create_clock\s.*-period\s+(\S+)\s.*get_ports\s+\{?clk\}?\]} $line -> clock_period
}
close $stream
if {![string is double -strict $clock_period]} {
  puts "Error: no create_clock with a period on port clk in $::env(POWER_SDC)"
  exit 1
}
set clock_hz [expr {1.0 / [sta::time_ui_sta $clock_period]}]

# ACTIVITY OF THE EARLIER RUN
# Only its set lines are evaluated, so that the annotation below can count the names it misses.
namespace eval ::so {}
set stream [open $::env(POWER_ACTIVITY)]
while {[gets $stream line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $stream
set matched 0
set unmatched {}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity \
                               [get_ports *] sta::set_power_input_port_activity] {
  foreach object $objects {
    if {[get_property $object direction] in {power ground}} {
      continue
    }
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {[info exists ::so::activity($name)]} {
      $setter $object {*}$::so::activity($name)
      incr matched
    } elseif {[get_nets -quiet -of_objects $object] ne ""} {
      lappend unmatched $name
    }
  }
}
puts "activity: $matched pins and ports matched, [llength $unmatched] connected ones did not,\
  [expr {[array size ::so::activity] - $matched}] names of the earlier run are not in this design"
set stream [open $out_dir/unannotated.txt w]
puts $stream [join $unmatched \n]
close $stream

# GATED MACRO CLOCKS
# A clock gate passes edges in enabled cycles only, so the earlier run's rate on a pin that is gated
# now would be wrong. Each gated pin takes 2 x f x the probability of its enable.
# A clock gate passes a clock pin's edge combinationally and checks setup against the same pin.
proc is_clock_gate {cell} {
  set passes {}
  set checks {}
  foreach arcs [$cell timing_arc_sets] {
    switch [$arcs role] {
      combinational { lappend passes [[$arcs from] name] }
      setup { lappend checks [[$arcs from] name] }
    }
  }
  foreach port $passes {
    if {$port in $checks} {
      return 1
    }
  }
  return 0
}

set enables {rclk ren_in wclk wen_in clk ce_in}
set macro_pins {}
foreach inst [get_cells *] {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {$cell eq "" || ![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    set port [get_property $pin lib_pin_name]
    if {[dict exists $enables $port]} {
      lappend macro_pins [list $inst $pin [dict get $enables $port]]
    }
  }
}
set gated 0
foreach entry $macro_pins {
  lassign $entry inst pin enable
  set driver $pin
  set gate ""
  while {1} {
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $driver]]
    if {$cell eq ""} {
      break
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set driver [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] 0]
      continue
    }
    if {[is_clock_gate $cell]} {
      set gate [get_full_name [get_cells -of_objects $driver]]
    }
    break
  }
  if {$gate eq ""} {
    continue
  }
  set key [string map {\\ {} / .} [get_full_name $inst]].$enable
  if {![info exists ::so::activity($key)]} {
    puts "Error: the earlier run has no activity for $key, the enable of gated pin [get_full_name $pin]"
    exit 1
  }
  set probability [lindex $::so::activity($key) 1]
  sta::set_power_pin_activity $pin [expr {2.0 * $clock_hz * $probability}] [expr {$probability / 2.0}]
  incr gated
}
puts "macro clock pins: [llength $macro_pins], $gated behind a clock gate set from their enables\
  at [format %.4g $clock_hz] Hz"

# INSTANCE POWER
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell \
                       {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# Activity that the breakdown reads for the macro clock pins, in the earlier run's form.
set stream [open $out_dir/activity.tcl w]
foreach object [concat [get_ports clk] [lmap entry $macro_pins {lindex $entry 1}]] {
  set name [string map {\\ {} / .} [get_full_name $object]]
  puts $stream [format {set "::so::activity(%s)" {%s %s}} [string map {[ \\[ ] \\]} $name] \
                  {*}[lrange [get_property $object activity] 0 1]]
}
close $stream
puts "wrote $::env(POWER_OUT)"
