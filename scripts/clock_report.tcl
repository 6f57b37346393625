# Clock arrivals at every register and SRAM clock pin, and the pairs of such
# pins that exchange data between related clocks, for one corner.
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {![info exists ::env(DB)]} {
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $::env(TOP)
}
read_sdc $::env(SDC)

# PARASITICS
# A database without routing gets placement estimates; a routed level reads
# its extracted parasitics, one file for the top and one for each block copy.
if {[info exists ::env(SPEF)]} {
  foreach {path spef} $::env(SPEF) {
    if {$path eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
} else {
  source $::env(RC_SCRIPT)
  if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set related {clk_core clk_div2 clk_div4}
set async_pins {RESETN SETN}
array set checked {}
array set paired {}
set report [open $::env(REPORT) w]

# CLOCK PINS
# Flops, latches and SRAMs, found by their cells. Clock gates and clock
# buffers are parts of the tree, not its sinks.
set register_cells {^(DFF|SDF|DLL|DHL|ASYNC_DFF)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$}
set sram_cells {^fakeram}
array set pin_clock {}
array set pin_arrival {}
set unclocked 0
foreach pin [get_pins -quiet -hierarchical {*/CLK */clk}] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![regexp $register_cells $master] && ![regexp $sram_cells $master]} {
    continue
  }
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  set name [get_full_name $pin]
  if {[llength $clocks] != 1} {
    incr unclocked
    puts $report "unclocked\t$name\t[join $clocks ,]"
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set pin_clock($name) [lindex $clocks 0]
  set pin_arrival($name) $late
  set kind [expr {[regexp $sram_cells $master] ? "sram" : "register"}]
  puts $report [format "pin\t%s\t%s\t%s\t%.2f\t%.2f" $name $pin_clock($name) $kind $late $early]
}

# The fan-in's startpoints are given as clock pins or outputs of registers
proc clock_pin_of {pin} {
  set name [get_full_name $pin]
  if {[info exists ::pin_clock($name)]} {
    return $name
  }
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach candidate [list $cell/CLK $cell/clk] {
    if {[info exists ::pin_clock($candidate)]} {
      return $candidate
    }
  }
  return ""
}

# CROSSINGS
# Every endpoint that captures data from another related clock, and every
# register of the launching clock in its fan-in, form one pair.
foreach launch $related {
  foreach capture $related {
    if {$launch eq $capture} {
      continue
    }
    if {[llength [get_clocks -quiet $launch]] == 0 || [llength [get_clocks -quiet $capture]] == 0} {
      continue
    }
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port]} {
        continue
      }
      set capture_pin [clock_pin_of $endpoint]
      if {$capture_pin eq ""} {
        continue
      }
      # A clear and a data input of one register pair are kept apart
      set clear [expr {[get_property $endpoint lib_pin_name] in $async_pins}]
      foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
        set start_name [clock_pin_of $start]
        if {[info exists paired($start_name,$capture_pin,$clear)]} {
          continue
        }
        if {[info exists pin_clock($start_name)] && $pin_clock($start_name) eq $launch} {
          set paired($start_name,$capture_pin,$clear) 1
          puts $report [format "pair\t%s\t%s\t%s\t%s\t%.2f\t%.2f\t%s" $launch $capture \
            $start_name $capture_pin $pin_arrival($start_name) $pin_arrival($capture_pin) \
            [get_full_name $endpoint]]
          if {$clear} {
            set checked([get_full_name $endpoint]) 1
          }
        }
      }
    }
    puts $report "searched\t$launch\t$capture\t[llength $paths]"
  }
}
# TIMED CHECKS
# Slack of every input of the named registers (GENERATOR, a name prefix) and
# of every asynchronous input that a crossing ends on: setup and hold at data
# inputs, recovery and removal at clears and presets.
if {[info exists ::env(GENERATOR)]} {
  foreach pin [get_pins -quiet -hierarchical "$::env(GENERATOR)*/*"] {
    set cell [get_cells -of_objects $pin]
    if {![regexp $register_cells [get_property $cell ref_name]]} {
      continue
    }
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "CLK"} {
      set checked([get_full_name $pin]) 1
    }
  }
}
proc slack_text {value} {
  if {$value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e6} {
    return "-"
  }
  return [format %.2f $value]
}
foreach name [lsort [array names checked]] {
  set pin [get_pins $name]
  puts $report [format "check\t%s\t%s\t%s" $name [slack_text [get_property $pin slack_max]] \
    [slack_text [get_property $pin slack_min]]]
}

# ASYNCHRONOUS CROSSINGS
# Paths between the asynchronous clocks (ASYNC_CLOCKS) and the related ones,
# and from the reset ports (RESET_PORTS), with their slack against the bounds
# that the constraints give them.
proc report_paths {report kind from to paths} {
  foreach path $paths {
    puts $report [format "%s\t%s\t%s\t%s\t%s\t%s" $kind $from $to \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [slack_text [get_property $path slack]]]
  }
  puts $report "searched\t$kind\t$from\t$to\t[llength $paths]"
}
if {[info exists ::env(ASYNC_CLOCKS)]} {
  foreach async $::env(ASYNC_CLOCKS) {
    foreach clock $related {
      foreach {from to} [list $async $clock $clock $async] {
        report_paths $report async $from $to [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
          -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      }
    }
  }
}
if {[info exists ::env(RESET_PORTS)]} {
  foreach port $::env(RESET_PORTS) {
    report_paths $report reset $port - [find_timing_paths -from [get_ports $port] \
      -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
}
puts $report "end\t$unclocked"
close $report
