# The kit's libraries warn about timing groups on output ports, which says nothing about the block.
suppress_msg 1212

# DESIGN
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# CHECKS
# Any finding but unconstrained endpoints means that a constraint did not reach the design: an
# input or output without a delay, a register without a clock, a loop or a generated clock whose
# master does not reach it. Unconstrained endpoints are counted and compared below.
set unconstrained 0
foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $finding 0]
  if {[string match "*unconstrained endpoint*" $message]} {
    set unconstrained [llength [lrange $finding 1 end]]
    continue
  }
  error "check_setup: $message [lrange $finding 1 5]"
}

# FIGURES
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $ends]} { error "no $side path [join $args]" }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}
set figures [list setup [worst max] outputs [worst max -to [all_outputs]] hold [worst min]]

# The generator's session read the mode file through the sign-off's helper on the same
# parasitics. Its figures must come back here to within the rounding of the plain delays.
set handle [open $::env(REFERENCE)]
set reference {}
foreach line [split [string trim [read $handle]] \n] {
  dict set reference [lindex $line 0] [lrange $line 1 end]
}
close $handle

set report [open $::env(OUT) w]
puts $report "$::env(DESIGN) $::env(MODE) $::env(CORNER): sta [sta::version] on [file tail $::env(NETLIST)],\
  [file tail $::env(SPEF)] and [file tail $::env(SDC)]"
puts $report [format "%-24s %12s %12s  %s" figure "stand-alone" "mode file" endpoint]
set failed {}
foreach {name label} {setup "setup" outputs "setup at outputs" hold "hold"} {
  lassign [dict get $figures $name] slack endpoint
  lassign [dict get $reference $name] expected
  puts $report [format "%-24s %12.2f %12.2f  %s" "$label (ps)" $slack $expected $endpoint]
  if {abs($slack - $expected) > 0.01} { lappend failed [format "%s %.2f ps against %.2f ps" $label $slack $expected] }
}
set expected [lindex [dict get $reference unconstrained] 0]
puts $report [format "%-24s %12d %12d" "unconstrained endpoints" $unconstrained $expected]
if {$unconstrained != $expected} { lappend failed "$unconstrained unconstrained endpoints against $expected" }
close $report

if {[llength $failed]} { error "differs from the mode file: [join $failed {, }]" }
