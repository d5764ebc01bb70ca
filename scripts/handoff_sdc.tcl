set_thread_count $::env(THREADS)
set helper /opt/signoff/sdc.tcl

# Only these commands pass into the hand-off file. A source latency would change the insertion
# that the plain delays are resolved against, so set_clock_latency is left out on purpose.
set passed {
  create_clock create_generated_clock set_clock_uncertainty set_clock_transition set_propagated_clock
  set_max_transition set_max_capacitance set_max_fanout set_case_analysis set_timing_derate
  set_load set_driving_cell set_input_transition set_input_delay set_output_delay
  set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing
}

# DESIGN
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# SPLITTING
# The words of a command, each kept as written.
proc words_of {command} {
  set command [regsub -all {\\\n\s*} $command " "]
  set words {}
  set start -1
  foreach span [regexp -all -inline -indices {\S+} $command] {
    lassign $span first last
    if {$start < 0} { set start $first }
    set word [string range $command $start $last]
    if {[info complete $word]} {
      lappend words $word
      set start -1
    }
  }
  if {$start >= 0} { error "cannot split: $command" }
  return $words
}

# The value of a literal word: braces and quotes removed, nothing substituted in braces.
proc value_of {word} {
  return [lindex [uplevel #0 "list $word"] 0]
}

# Top-level commands, each with the blank and comment lines above it.
proc commands_of {text} {
  set items {}
  set above {}
  set pending ""
  foreach line [split [string trimright $text] \n] {
    set trimmed [string trim $line]
    if {$pending eq "" && ($trimmed eq "" || [string index $trimmed 0] eq "#")} {
      lappend above $line
      continue
    }
    append pending $line \n
    if {[info complete $pending]} {
      lappend items [list $above [string trimright $pending]]
      set above {}
      set pending ""
    }
  }
  if {$pending ne ""} { error "unfinished command: $pending" }
  if {[llength $above]} { lappend items [list $above ""] }
  return $items
}

# REWRITING
# Every command is run as the mode file runs it, so that the session holds the sign-off's reading.
# What goes out is the command without variables: a collection variable is replaced by the
# query that made it, and a delay against a reference pin is kept as a record until the
# reference latencies are known.
set collections {}
set references {}

# A command that writes nothing takes its comment with it, but a section heading in capitals
# moves on to the next command.
proc rewrite_script {script} {
  set lines {}
  set carried {}
  foreach item [commands_of [string trim $script \n]] {
    lassign $item above command
    set above [concat $carried $above]
    set carried {}
    set written [expr {$command eq "" ? {} : [rewrite $command]}]
    if {![llength $written]} {
      set carried [lsearch -all -inline -regexp $above {^(# [A-Z0-9 -]+)?$}]
      continue
    }
    lappend lines {*}[lmap line $above { list text $line }] {*}$written
  }
  return [concat $lines [lmap line $carried { list text $line }]]
}

proc rewrite {command} {
  global helper passed collections references
  set words [words_of $command]
  set name [lindex $words 0]

  switch -- $name {
    source {
      if {[llength $words] != 2 || [value_of [lindex $words 1]] ne $helper} {
        error "only $helper may be sourced: $command"
      }
      uplevel #0 $command
      return {}
    }
    set {
      lassign $words - variable value
      if {[llength $words] != 3} { error "not an assignment: $command" }
      uplevel #0 $command
      if {[regexp {^\[at_mean_arrival (\S+)\]$} $value]} {
        lassign [set ::$variable] - clock - pin
        if {$pin eq ""} { error "no reference register for $clock: $command" }
        dict set references $variable [list $clock $pin]
      } elseif {[regexp {^\[(get_ports|get_pins|get_cells|get_nets|all_inputs|all_outputs)\M} $value]} {
        dict set collections $variable $value
      } else {
        error "unknown kind of variable: $command"
      }
      return {}
    }
    if {
      set rest [lrange $words 1 end]
      while {[llength $rest]} {
        set rest [lassign $rest condition body]
        if {[uplevel #0 [list expr [value_of $condition]]]} {
          return [rewrite_script [value_of $body]]
        }
        if {[lindex $rest 0] eq "else"} {
          return [rewrite_script [value_of [lindex $rest 1]]]
        }
        if {[lindex $rest 0] ne "elseif"} {
          if {[llength $rest]} { error "cannot read: $command" }
          return {}
        }
        set rest [lrange $rest 1 end]
      }
      return {}
    }
    foreach {
      if {[llength $words] != 4} { error "only a foreach over one variable is unrolled: $command" }
      lassign $words - variable values body
      set lines {}
      foreach value [value_of $values] {
        set unrolled [string map [list "\${$variable}" $value "\$$variable" $value] [value_of $body]]
        lappend lines {*}[rewrite_script $unrolled]
      }
      return $lines
    }
  }

  if {$name ni $passed} { error "no rule for $name: $command" }
  uplevel #0 $command

  set out {}
  set reference ""
  foreach word [lrange $words 1 end] {
    if {[regexp {^\{\*\}\$(\w+)$} $word -> variable]} {
      if {![dict exists $references $variable]} { error "unknown expansion $word: $command" }
      set reference $variable
      continue
    }
    dict for {variable query} $collections {
      set word [regsub -all "\\\$${variable}\\M" $word [regsub -all {[\\&]} $query {\\&}]]
    }
    if {[regexp {^\[get_pins -of_objects } $word]} {
      set word "\[get_pins {[lmap pin [uplevel #0 [list subst $word]] { get_full_name $pin }]}\]"
    }
    if {[string first "\$" $word] >= 0} { error "cannot resolve $word: $command" }
    if {$word eq "-reference_pin"} { error "a reference pin would stay in the hand-off SDC: $command" }
    lappend out $word
  }
  if {$reference eq ""} {
    return [list [list text [join [concat $name $out]]]]
  }
  if {$name ni {set_input_delay set_output_delay}} { error "a reference in $name: $command" }
  return [list [list delay [list $name $reference $out]]]
}

# MODE FILE
set handle [open $::env(MODE_SDC)]
set text [read $handle]
close $handle
set lines [rewrite_script $text]

# REFERENCE LATENCIES
# The sign-off reads the parasitics again after the SDC, and so does this session.
read_spef $::env(SPEF)
sta::worst_slack_cmd max

# Arrival in ps of the clock's rising edge at a pin, latest or earliest.
proc arrival_at {pin clock side} {
  set found {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    lassign $key name corner edge
    if {$name eq $clock && $edge eq "rise"} { lappend found $time }
  }
  if {[llength $found] != 1} { error "[get_full_name $pin]: [llength $found] $side arrivals of $clock" }
  return [sta::time_sta_ui [lindex $found 0]]
}

# OpenSTA adds the reference pin's clock arrival to an input delay and checks an output against it,
# the late arrival for -max and the early one for -min. A plain delay starts from the clock's own
# insertion instead, which for a generated clock is the master's path to its source pin, so the
# latency is counted from there.
set latency {}
set notes {}
dict for {variable reference} $references {
  lassign $reference clock pin
  set source ""
  if {[get_property [get_clocks $clock] is_generated]} {
    set source [get_property [get_clocks $clock] sources]
    if {[llength $source] != 1} { error "$clock has [llength $source] source pins" }
  }
  foreach side {max min} {
    set insertion [expr {$source eq "" ? 0.0 : [arrival_at $source $clock $side]}]
    dict set latency $variable $side [expr {[arrival_at $pin $clock $side] - $insertion}]
  }
  lappend notes [format "The %s budgets count from a mean arrival of %.1f ps, as %s sees it," \
    $clock [mean_clock_arrival $clock] [get_full_name $pin]]
  lappend notes [format "%.2f ps late and %.2f ps early after %s." [dict get $latency $variable max] \
    [dict get $latency $variable min] [expr {$source eq "" ? "the clock port" : [get_full_name $source]}]]
}

# PLAIN DELAYS
proc plain_delays {name reference words} {
  global latency
  set sides [lmap word $words { if {$word in {-max -min}} { string range $word 1 end } else continue }]
  set rest [lmap word $words { if {$word in {-max -min}} continue else { set word } }]
  set at [lsearch -regexp $rest {^-?[0-9.]+$}]
  if {$at < 0} { error "no delay figure in $name $words" }
  set delay [lindex $rest $at]
  if {[lsearch -regexp $rest {^-(rise|fall|clock_fall|source_latency_included|network_latency_included)$}] >= 0} {
    error "only a rising clock edge and both transitions are resolved: $name $words"
  }
  set clock [lindex [dict get $::references $reference] 0]
  set lines {}
  foreach side [expr {[llength $sides] ? $sides : {max min}}] {
    set shift [dict get $latency $reference $side]
    set figure [expr {$name eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
    lappend lines [join [concat $name -clock $clock -$side [lreplace $rest $at $at [format %.2f $figure]]]]
  }
  return $lines
}

set out {}
foreach line $lines {
  lassign $line kind payload
  if {$kind eq "delay"} {
    lappend out {*}[plain_delays {*}$payload]
  } else {
    lappend out $payload
  }
}

# CHECKS
set text [regsub -all {\n{3,}} [string trim [join $out \n]] "\n\n"]
foreach pattern [list {\$} {(?n)^\s*(source|proc|foreach|if|set|while|for)\s} clock_tree_built at_mean_arrival /opt/] {
  if {[regexp -- $pattern $text found]} { error "the hand-off SDC still holds '$found'" }
}

# FIGURES OF THE MODE FILE
# The stand-alone read of the hand-off SDC (handoff_sta.tcl) must come back to these.
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $ends]} { error "no $side path [join $args]" }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}
set unconstrained 0
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  set unconstrained [llength [lrange $finding 1 end]]
}
file mkdir [file dirname $::env(OUT_FIGURES)]
set handle [open $::env(OUT_FIGURES) w]
puts $handle "setup [worst max]"
puts $handle "outputs [worst max -to [all_outputs]]"
puts $handle "hold [worst min]"
puts $handle "unconstrained $unconstrained"
close $handle

# OUTPUT
set handle [open $::env(OUT_SDC) w]
puts $handle "# $::env(DESIGN), mode $::env(MODE), corner $::env(CORNER), for $::env(IN_DB) with [file tail $::env(SPEF)]."
puts $handle "# Each input delay adds the latency below to the mode's budget and each output delay subtracts it,"
puts $handle "# so that the budgets count from the mean clock arrival at the registers."
foreach note $notes {
  puts $handle "# $note"
}
puts $handle $text
close $handle
puts "wrote $::env(OUT_SDC)"
foreach note $notes {
  puts $note
}
