set_thread_count $::env(THREADS)

# Standard cells come first, so that the session's units are the kit's ps and fF.
proc read_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Sessions of the fast corner alone, as the sign-off times hold.
proc read_fast_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_stage_database {} {
  read_libraries
  read_db $::env(IN_DB)
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use $::env(REPAIR_DONT_USE)
}

proc write_stage_database {} {
  write_db $::env(OUT_DB)
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# EXTRACTION
# The technology LEF gives the cut layers no resistance. They take the platform's via resistances
# (kohm in its setRC.tcl), so that the flow's extracted delays and slews match the sign-off's.
proc extract_routed_parasitics {spef} {
  set in [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $in] \n] {
    if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    }
  }
  close $in
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

# Drivers of the pins over their slew limit: an output pin's own cell, or the driver of an input
# pin's net. The report is read without line splits, since a long pin name otherwise wraps onto
# a line of its own. A line of any other form stops the stage.
proc slew_drivers {} {
  with_output_to_variable violators { report_check_types -max_slew -violators -no_line_splits }
  set drivers {}
  set ::slew_output_drivers 0
  foreach line [split $violators \n] {
    if {[string trim $line] in {"" "max slew"} || [regexp {^\s*Pin\s+Limit\s+Slew\s+Slack\s*$} $line] ||
        [regexp {^-+$} $line]} {
      continue
    }
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]] || [lindex $line 4] ne "(VIOLATED)"} {
      error "slew report line not understood: $line"
    }
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "" || $pin eq "NULL"} {
      error "slew report names [lindex $line 0], which is not a pin of the design"
    }
    if {[sta::is_clock $pin] || [$pin is_top_level_port]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      incr ::slew_output_drivers
    } else {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
    }
    if {[lsearch -exact $drivers [$driver getName]] < 0} {
      lappend drivers [$driver getName]
    }
  }
  return $drivers
}
