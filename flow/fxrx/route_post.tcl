set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# EXTRACTION
# As the final report does it: the process corner first, and the timer
# reads the parasitics back from SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_tune.spef
read_spef $::env(RESULTS_DIR)/5_2_route_tune.spef
source $::env(FXRX_FLOW_DIR)/clock_arrivals.tcl
set inside [::arrivals::partition_insertion $::env(FXRX_INTF_CLOCK_REPORT)]
set block [ord::get_db_block]
set tolerance $::env(FXRX_ROUTED_TOLERANCE)
foreach line [::arrivals::report $::env(FXRX_INTF_CLOCK_REPORT)] {
  utl::info FLW 994 $line
}

# ARRIVAL ORDER ON EXTRACTED WIRES
# The extracted wires move the steps again. A step outside its window is set
# by threshold flavour swaps of the clock delay buffers alone, which keep
# every cell's footprint and pins, so the routing stands.
proc flavour_swap {inst direction} {
  set master [[$inst getMaster] getName]
  set flavours {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return 0
  }
  set index [expr {[lsearch $flavours $flavour] + $direction}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return 0
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $stem[lindex $flavours $index]]
  $inst setDoNotTouch $touch
  return 1
}

proc delay_chain {pin_name} {
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name term_name
  set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
  set chain {}
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match "*_delay*" [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc arrival {pin_name clock} {
  return [::arrivals::at_pin [get_pins $pin_name] slow $clock]
}

# Swaps along the chain in front of PIN until its arrival is within
# TOLERANCE of TARGET or no cell can move further.
proc tune_flavours {pin_name clock target tolerance} {
  for {set step 0} {$step < 30} {incr step} {
    set now [arrival $pin_name $clock]
    if {abs($now - $target) <= $tolerance} {
      break
    }
    set direction [expr {$now > $target ? 1 : -1}]
    set done 0
    foreach inst [delay_chain $pin_name] {
      if {[flavour_swap $inst $direction]} {
        set done 1
        break
      }
    }
    if {!$done} {
      break
    }
  }
  return [arrival $pin_name $clock]
}

proc sram_mean {} {
  set times {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] \
                 -filter "name == clk"] {
    lappend times [::arrivals::at_pin $pin slow clk_core]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fxrx_intf"} {
    lappend partitions [$inst getName]
  }
}

# Each step is brought within the tolerance of its aim, which lies in the
# lower part of its window: the partitions' clk_core registers come last of
# all clk_core sinks, and the lower steps keep the whole tree within its
# skew limit.
set word_aim $::env(FXRX_WORD_AIM)
set beat_aim $::env(FXRX_BEAT_AIM)
set sram [sram_mean]
foreach partition $partitions {
  foreach {clock group} {clk_div2 word clk_div4 overhead} {
    set target [expr {$sram + $word_aim - [dict get $inside $group slow]}]
    tune_flavours $partition/$clock $clock $target $tolerance
  }
  set word [expr {[arrival $partition/clk_div2 clk_div2] + [dict get $inside word slow]}]
  set target [expr {$word + $beat_aim - [dict get $inside beat slow]}]
  tune_flavours $partition/clk_core clk_core $target $tolerance
  set beat [expr {[arrival $partition/clk_core clk_core] + [dict get $inside beat slow]}]
  utl::info FLW 996 [format "%s: words %.1f ps after the SRAMs, beats %.1f ps after the words." \
    $partition [expr {$word - $sram}] [expr {$beat - $word}]]
}
foreach line [::arrivals::report $::env(FXRX_INTF_CLOCK_REPORT)] {
  utl::info FLW 997 $line
}
report_worst_slack -max
report_worst_slack -min
