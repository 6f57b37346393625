foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

# The constraints are sourced at the top level, so that the collections they
# keep in variables can be read again below.
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT) w]
set path_limit 100000

proc emit {line} {
  puts $::report $line
  puts $line
}

proc option {arguments name} {
  set at [lsearch -exact $arguments $name]
  if {$at < 0} {
    return {}
  }
  return [lindex $arguments [expr {$at + 1}]]
}

proc path_count {delay arguments} {
  set query [list -path_delay $delay -group_path_count $::path_limit -endpoint_path_count 1]
  foreach name {-from -through -to} {
    set objects [option $arguments $name]
    if {[llength $objects]} {
      lappend query $name $objects
    }
  }
  llength [find_timing_paths {*}$query]
}

# Loads that a port holds constant, through buffers and inverters
proc held_loads {port} {
  set nets [get_nets -of_objects $port]
  set held 0
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -of_objects $output]
          if {[llength $next] && [get_full_name $next] ni $seen} {
            lappend seen [get_full_name $next]
            lappend nets $next
          }
        }
      } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr held
      }
    }
  }
  return $held
}

# EXCEPTION COMMANDS
# Each command is run again with its arguments evaluated as the constraints
# left them, and counted instead of applied.
proc count_exception {command arguments} {
  set from [llength [option $arguments -from]]
  set to [llength [option $arguments -to]]
  switch -- $command {
    set_false_path {
      if {"-hold" in $arguments} {
        return "from $from to $to, setup paths [path_count max $arguments], hold paths left [path_count min $arguments]"
      }
      return "from $from to $to, setup paths left [path_count max $arguments]"
    }
    set_max_delay - set_multicycle_path {
      return "from $from to $to, setup paths [path_count max $arguments]"
    }
    set_min_delay {
      return "from $from to $to, hold paths [path_count min $arguments]"
    }
    set_case_analysis {
      set ports [lindex $arguments end]
      set loads 0
      foreach port $ports {
        incr loads [held_loads $port]
      }
      return "ports [llength $ports], constant loads $loads"
    }
    create_generated_clock - create_clock {
      set name [option $arguments -name]
      return "clock $name, register clock pins [llength [all_registers -clock $name -clock_pins]]"
    }
    set_clock_groups {
      return "groups [llength [lsearch -all $arguments -group]]"
    }
    set_clock_uncertainty {
      if {[llength [option $arguments -from]] == 0} {
        return ""
      }
      return "from $from to $to clocks"
    }
    set_input_delay - set_output_delay {
      return "ports [llength [lindex $arguments end]]"
    }
  }
}

set watched {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
  set_clock_groups create_generated_clock set_clock_uncertainty set_input_delay set_output_delay}

foreach command $watched {
  proc count_$command {args} "return \[count_exception $command \$args\]"
}

# A line joins its continuations, and counts from its first line
set channel [open $::env(SDC)]
set lines [split [read $channel] "\n"]
close $channel
set text ""
set number 0
set first 0
foreach line $lines {
  incr number
  if {$text eq ""} {
    set first $number
  }
  if {[string index $line end] eq "\\"} {
    append text [string range $line 0 end-1] " "
    continue
  }
  append text $line
  set command [lindex [split [string trim $text]] 0]
  if {$command in $watched} {
    set counted [uplevel #0 [string replace [string trim $text] 0 [string length $command]-1 count_$command]]
    if {$counted ne ""} {
      emit "[file tail $::env(SDC)]:$first  $command  $counted"
    }
  }
  set text ""
}

# UNCONSTRAINED
with_output_to_variable found { check_setup -unconstrained_endpoints -generated_clocks -loops }
emit "check_setup: [string trim $found]"
close $report
