#!/usr/bin/env tclsh
# usage: handoff_sdc.tcl SDC ARRIVALS OUT [view]
# The mode's constraints are run with every constraint command recorded, and
# written out flat with comments in place. Budgets from at_mean_arrival become
# plain delays that hold the corner's arrival at the reference register (ARRIVALS).

lassign $argv source_sdc arrivals_file out_sdc variant
set view [expr {$variant eq "view"}]

# ARRIVALS
set channel [open $arrivals_file]
set header {}
foreach line [split [read $channel] \n] {
  if {[llength $line] == 0} continue
  switch -- [lindex $line 0] {
    mean {
      lassign $line - clock average early late reference
      set mean($clock) [dict create average $average early $early late $late reference $reference]
    }
    design - stage - mode - corner {
      dict set header [lindex $line 0] [lindex $line 1]
    }
    default {
      error "$arrivals_file: unparsed line: $line"
    }
  }
}
close $channel
foreach key {design stage mode corner} {
  if {![dict exists $header $key]} {
    error "$arrivals_file: no $key line"
  }
}

# RECORDING INTERPRETER
set records {}
set used_means {}

proc quote {word} {
  if {[string first \x01 $word] < 0} {
    return [list $word]
  }
  set objects {}
  foreach part [split $word \x01] {
    set part [string trim $part]
    if {$part ne ""} {
      lappend objects $part
    }
  }
  if {[llength $objects] == 1} {
    return [lindex $objects 0]
  }
  return "\[concat [join $objects]\]"
}

proc query {command args} {
  set words [list $command]
  foreach word $args {
    lappend words [quote $word]
  }
  return "\x01\[[join $words]\]"
}

# Delays that count from the mean arrival get the corner's figure
proc budget {command words} {
  set index [lsearch -exact $words -mean_of]
  if {$index < 0} {
    return $words
  }
  set clock [lindex $words $index+1]
  set words [lreplace $words $index $index+1]
  if {![info exists ::mean($clock)]} {
    error "no mean arrival of $clock in $::arrivals_file"
  }
  dict set ::used_means $clock $::mean($clock)

  # As with a reference pin, an input's late bound and an output's early one
  # take the late arrival, and the others the early arrival.
  set input [expr {$command eq "set_input_delay"}]
  if {"-max" in $words} {
    set side [expr {$input ? "late" : "early"}]
  } elseif {"-min" in $words} {
    set side [expr {$input ? "early" : "late"}]
  } else {
    error "$command: give -max and -min apart where the delay counts from the mean arrival"
  }
  set arrival [dict get $::mean($clock) $side]
  for {set position 1} {$position < [llength $words]} {incr position} {
    set word [lindex $words $position]
    if {$word in {-clock -reference_pin -clock_fall}} {
      incr position
      continue
    }
    if {[string is double -strict $word]} {
      set delay [format %.1f [expr {$input ? $word + $arrival : $word - $arrival}]]
      return [lreplace $words $position $position $delay]
    }
  }
  error "$command: no delay value in $words"
}

proc record {command line args} {
  if {$::view && $command eq "set_driving_cell"} {
    return
  }
  set words [budget $command [concat [list $command] $args]]
  set text [lindex $words 0]
  foreach word [lrange $words 1 end] {
    append text " " [quote $word]
  }
  lappend ::records $line $text
}

set constraint_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_groups set_clock_transition set_propagated_clock set_case_analysis set_driving_cell set_load
  set_input_transition set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_fanout
  set_max_capacitance}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_registers all_clocks}

interp create sdc
interp alias sdc record {} record
interp alias sdc query {} query
foreach command $constraint_commands {
  sdc eval [list proc $command args \
    "record $command \[dict get \[info frame -1\] line\] {*}\$args"]
}
foreach command $query_commands {
  interp alias sdc $command {} query $command
}
sdc eval {proc at_mean_arrival {clock} { list -clock $clock -mean_of $clock }}

# The helpers that at_mean_arrival comes from are replaced above
sdc eval {
  rename source tcl_source
  proc source {path} {
    if {[file tail $path] ne "sdc.tcl"} {
      error "source $path: constraints must not source other files"
    }
  }
}
if {$view} {
  set ::env(FXRX_TIMING_VIEW) 1
} else {
  unset -nocomplain ::env(FXRX_TIMING_VIEW)
}
sdc eval [list tcl_source $source_sdc]

# OUTPUT
# Comments and blank lines are copied; each command line is replaced by the
# commands it recorded.
set by_line {}
foreach {line text} $records {
  dict lappend by_line $line $text
}
set channel [open $source_sdc]
set lines [split [read $channel] \n]
close $channel

set out {}
lappend out "# [dict get $header design], mode [dict get $header mode], corner [dict get $header corner],\
  from the [dict get $header stage] layout"
if {[dict size $used_means]} {
  lappend out "# Port delays count from the clock edge at the port. They hold the arrival at"
  lappend out "# the register nearest the clock's mean arrival at this corner, late for input"
  lappend out "# maxima and output minima, early for the others (ps):"
  dict for {clock value} $used_means {
    lappend out [format "#   %-10s mean %6.1f  early %6.1f  late %6.1f  %s" $clock [dict get $value average] \
      [dict get $value early] [dict get $value late] [dict get $value reference]]
  }
}
if {$view} {
  lappend out "# Timing model variant: no driving cells."
}
lappend out ""

# The clocks run through the routed trees, so they are propagated once the
# last of them is created. at_mean_arrival did this in the original.
set last_clock 0
foreach {line text} $records {
  if {[lindex [split $text] 0] in {create_clock create_generated_clock}} {
    set last_clock [expr {max($last_clock, $line)}]
  }
}
if {!$last_clock} {
  error "$source_sdc: no clocks"
}

set continued 0
set number 0
foreach text $lines {
  incr number
  set trimmed [string trim $text]
  if {$continued} {
    set continued [string match {*\\} $trimmed]
    continue
  }
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    lappend out $trimmed
    continue
  }
  set continued [string match {*\\} $trimmed]
  if {[dict exists $by_line $number]} {
    lappend out {*}[dict get $by_line $number]
  }
  if {$number == $last_clock} {
    lappend out "" "# The clocks are propagated through the routed trees." "set_propagated_clock \[all_clocks\]"
  }
}

# Blank lines are not repeated, and none ends the file
set text [regsub -all {\n{3,}} [join $out \n] "\n\n"]
set channel [open $out_sdc w]
puts $channel [string trimright $text]
close $channel
puts "[file tail $out_sdc]: [llength [dict keys $by_line]] command lines, [expr {[llength $records] / 2}] commands"
