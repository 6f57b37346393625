# Clock arrivals at the top, per sink group and corner, and the partitions'
# registers as pin arrival plus the partition's own insertion. Sourced by the
# tree's hook and by the stage reports; the session has its libraries, the
# SDC and parasitics.

source /opt/signoff/sdc.tcl
namespace eval ::arrivals {}

# Latency of the rising clock edge at a pin, midway between early and late
proc ::arrivals::at_pin {pin corner clock} {
  set head "($clock ^) r "
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0 - $rise}]
}

# The partition's own register latency by group, read from its clock report
# ("group word clk_div2 slow registers 804 min .. mean 152.8 ..").
proc ::arrivals::partition_insertion {report} {
  set found {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^group\s+(\S+)\s+(\S+)\s+(\S+)\s+registers\s+\d+\s+min\s+\S+\s+mean\s+(\S+)} $line \
          -> group clock corner mean]} {
      dict set found $group $corner $mean
    }
  }
  close $channel
  return $found
}

proc ::arrivals::summary {values} {
  if {[llength $values] == 0} {
    return [list 0 0.0 0.0 0.0]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# {group {corner {count min mean max}}} for the SRAM clock pins, the top's
# registers of each clock, and the partitions' word, beat, overhead and
# capture registers. The dividers run on the raw clock and are no sinks.
proc ::arrivals::groups {report} {
  set inside [partition_insertion $report]
  set found {}
  foreach corner {slow fast} {
    set srams {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] -filter "name == clk"] {
      set time [at_pin $pin $corner clk_core]
      if {$time ne ""} {
        lappend srams $time
      }
    }
    dict set found sram $corner [summary $srams]
    foreach clock {clk_core clk_div2 clk_div4 clk_ring} {
      set times {}
      dict for {pin time} [dict get [::clock_arrival::sinks $clock] $corner] {
        if {![string match "u_clkgen.divide*" [get_full_name [$pin instance]]]} {
          lappend times $time
        }
      }
      dict set found top_$clock $corner [summary $times]
    }
    foreach {group clock pin_name} {word clk_div2 clk_div2 beat clk_core clk_core
        overhead clk_div4 clk_div4 capture clk_core clk_core} {
      set times {}
      foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fxrx_intf"] \
                     -filter "name == $pin_name"] {
        set time [at_pin $pin $corner $clock]
        if {$time ne ""} {
          lappend times [expr {$time + [dict get $inside $group $corner]}]
        }
      }
      dict set found $group $corner [summary $times]
    }
  }
  return $found
}

# Lines for a report: each group, then the steps of the arrival order and
# the clk_core spread over SRAMs, top registers and partition registers.
proc ::arrivals::report {report} {
  set found [groups $report]
  set lines {}
  dict for {group corners} $found {
    dict for {corner figures} $corners {
      lassign $figures count low mean high
      lappend lines [format "arrival %-14s %-5s sinks %5d  min %6.1f  mean %6.1f  max %6.1f ps" \
        $group $corner $count $low $mean $high]
    }
  }
  foreach corner {slow fast} {
    set sram [lindex [dict get $found sram $corner] 2]
    set word [lindex [dict get $found word $corner] 2]
    set beat [lindex [dict get $found beat $corner] 2]
    lappend lines [format "step sram_to_word %-5s %6.1f ps" $corner [expr {$word - $sram}]]
    lappend lines [format "step word_to_beat %-5s %6.1f ps" $corner [expr {$beat - $word}]]
    set overhead [lindex [dict get $found overhead $corner] 2]
    set capture [lindex [dict get $found capture $corner] 2]
    lappend lines [format "step overhead_to_capture %-5s %6.1f ps" $corner [expr {$capture - $overhead}]]
    set low {}
    set high {}
    foreach group {sram top_clk_core beat capture} {
      lassign [dict get $found $group $corner] count min mean max
      if {$count > 0} {
        lappend low $min
        lappend high $max
      }
    }
    lappend lines [format "spread clk_core %-5s %6.1f ps" $corner \
      [expr {[tcl::mathfunc::max {*}$high] - [tcl::mathfunc::min {*}$low]}]]
  }
  return $lines
}

# REGISTER LEAVES
# Units that can be delayed on their own: a leaf net whose loads are all
# registers, delayed in front of its buffer, and a clock gate, delayed in
# front of its clock pin, with every register behind it. Returns
# {pin registers} pairs, gates first.
proc ::arrivals::registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential] && ![string match "ICG*" [$master getName]]} {
        lappend found $iterm
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc ::arrivals::delay_units {roots} {
  set gates {}
  set leaves {}
  set nets $roots
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set registers {}
    set only_registers 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match "u_clkgen.divide*" [$inst getName]]} {
        set only_registers 0
        continue
      }
      if {[string match "ICG*" [$master getName]]} {
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
          lappend gates [list $iterm [registers_below [$output getNet]]]
          lappend nets [$output getNet]
        }
        set only_registers 0
        continue
      }
      if {[$master isSequential]} {
        lappend registers $iterm
        continue
      }
      set only_registers 0
      if {![string match "BUF*" [$master getName]] && ![string match "INV*" [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$only_registers && [llength $registers] > 0 && $driver ne "NULL" \
          && [string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list [[$driver getInst] findITerm A] $registers]
    }
  }
  return [concat $gates $leaves]
}

proc ::arrivals::leaf_arrival {iterms} {
  set times {}
  foreach iterm $iterms {
    set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == CLK"]
    set time [at_pin $pin slow clk_core]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Delay buffers in front of each unit below the ROOTS nets whose registers
# are more than WINDOW ps ahead of REFERENCE, until they are within TOLERANCE
# of it. CELLS run from the slowest to the fastest; a buffer that overshoots
# is swapped for faster ones. Returns the new instances.
proc ::arrivals::delay_early_leaves {roots reference window tolerance cells parasitics} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  foreach unit [delay_units $roots] {
    lassign $unit input iterms
    set arrival [leaf_arrival $iterms]
    if {$arrival eq "" || $arrival >= $reference - $window} {
      continue
    }
    set count 0
    while {$arrival < $reference - $tolerance && $count < 4} {
      set inst [$input getInst]
      set pin [get_full_name [get_pins -of_objects [get_cells [$inst getName]] \
        -filter "name == [[$input getMTerm] getName]"]]
      lassign [$inst getLocation] x y
      set delay [insert_buffer -load_pins [list $pin] -buffer_cell [lindex $cells 0] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name leaf_delay -net_name leaf_delay]
      set new [$block findInst [get_full_name $delay]]
      $new setDoNotTouch 1
      lappend added $new
      incr count
      estimate_parasitics -$parasitics
      set arrival [leaf_arrival $iterms]
      foreach cell [lrange $cells 1 end] {
        if {$arrival <= $reference + $tolerance} {
          break
        }
        $new setDoNotTouch 0
        $new swapMaster [[ord::get_db] findMaster $cell]
        $new setDoNotTouch 1
        estimate_parasitics -$parasitics
        set arrival [leaf_arrival $iterms]
      }
    }
  }
  return $added
}

# Mean arrival at SS of the top's clk_core registers, the dividers left out
proc ::arrivals::register_mean {} {
  set times {}
  dict for {pin time} [dict get [::clock_arrival::sinks clk_core] slow] {
    if {![string match "u_clkgen.divide*" [get_full_name [$pin instance]]]} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Mean arrival at SS of the SRAM clock pins
proc ::arrivals::sram_mean {} {
  set times {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] \
                 -filter "name == clk"] {
    lappend times [at_pin $pin slow clk_core]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
