source flow/common.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(ECO_CANDIDATES).spef
write_spef $spef
read_spef $spef

# HOLD CANDIDATES
# This session has the fast corner alone and one mode, as the sign-off times them. It only names the
# cells on paths within the hold margin. The slow session decides which of them may be slowed.
set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $::env(ECO_HOLD_MARGIN_PS)]
set candidates {}
set candidate_pins {}
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && ![string match *DF* [[$inst getMaster] getName]] &&
        ![sta::is_clock $pin] && [lsearch -exact $candidates [$inst getName]] < 0} {
      lappend candidates [$inst getName]
      lappend candidate_pins [get_full_name $pin]
    }
  }
}
set out [open $::env(ECO_CANDIDATES) w]
foreach name $candidates pin $candidate_pins {
  puts $out [list $name $pin]
}
close $out
puts [format "%s: %d paths within %s ps of hold, worst %.1f ps, %d candidate cells" \
  [file tail $::env(ECO_SDC)] [llength $paths] $::env(ECO_HOLD_MARGIN_PS) [sta::worst_slack -min] \
  [llength $candidates]]
