set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(FXRX_FLOW_DIR)/flat_margin.tcl
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
source $::env(FXRX_FLOW_DIR)/clock_arrivals.tcl
set inside [::arrivals::partition_insertion $::env(FXRX_INTF_CLOCK_REPORT)]
set block [ord::get_db_block]
set cells $::env(FXRX_CLOCK_DELAY_CELLS)
set tolerance $::env(FXRX_STEP_TOLERANCE)

global_route -start_incremental

# TIMING REPAIR
# Setup and hold on global-route parasitics, ahead of the clock steps, since
# legalizing the repair moves the delay buffers.
repair_timing_helper
detailed_placement
estimate_parasitics -global_routing

# REGISTER LEAVES ON ROUTED WIRES
# Against the registers' own mean only: on global-route parasitics the SRAM
# tree reads 15 to 20 ps later against the register tree than it is once
# extracted, and leaves delayed to it overshot by that much.
set reference [::arrivals::register_mean]
set delayed [::arrivals::delay_early_leaves [list [[$block findBTerm clk_core] getNet] \
  [[[$block findInst u_clkgen.u_mux_core.u_cell] findITerm Y] getNet]] \
  $reference $::env(FXRX_LEAF_WINDOW) $tolerance $cells global_routing]
utl::info FLW 993 [format "Register leaves: %d delay buffers for %.1f ps." [llength $delayed] $reference]

# ARRIVAL ORDER ON ROUTED WIRES
# The steps at the partitions are set again on global-route parasitics. The
# delay buffers in front of each partition clock pin are swapped one cell
# faster or slower, the one nearest the pin is taken out where the fastest
# cells are still late, and a buffer is added where the slowest are early.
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

# A chain of five buffers, four of them at the slowest flavour, takes twelve
# swaps before the fastest cells stand and the nearest buffer can come out.
# With at most twelve steps, u_intf1's and u_intf3's clk_core chains stayed
# 13.6 and 11.1 ps late (five BUFx4 at SLVT, the release layout of f986959),
# and their beats came 35.2 and 32.0 ps after their words once extracted,
# over R5's window. With forty steps they end within the tolerance, and the
# beats came 23.3 and 27.0 ps after the words. A chain that lost a buffer
# gets none back, and one that gained a buffer loses none, so that a step
# cannot swing between the two.
# A divided clock's chain keeps its last buffer (KEEP_LAST). Without any, a
# partition's clk_div2 pin reads 27 to 32 ps after the SRAMs once extracted,
# and one buffer at its fastest flavour adds about 15 ps at SS, more than the
# tolerance: the tuning took that buffer out wherever it overshot, and the
# swaps after detailed routing then had no cell to slow, so the words stayed
# at 27.0 to 31.9 ps against the 40 to 55 of the arrival order (release 1.1
# and a trial of 9f99b03). With the buffer kept, the words came 42.3 to
# 45.8 ps after the SRAMs once extracted (record fxrx/25), inside the window.
proc tune {pin_name clock target tolerance cells {keep_last 0}} {
  set steps 0
  set removed 0
  set added 0
  while {$steps < 40} {
    set now [arrival $pin_name $clock]
    if {abs($now - $target) <= $tolerance} {
      break
    }
    set chain [delay_chain $pin_name]
    set done 0
    foreach inst $chain {
      set index [lsearch $cells [[$inst getMaster] getName]]
      if {$index < 0} {
        continue
      }
      set next [expr {$now < $target ? $index - 1 : $index + 1}]
      if {$next >= 0 && $next < [llength $cells]} {
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster [lindex $cells $next]]
        $inst setDoNotTouch 1
        set done 1
        break
      }
    }
    if {!$done && $now > $target && [llength $chain] > ($keep_last ? 1 : 0) && !$added} {
      # Take the buffer nearest the pin out of the chain.
      set inst [lindex $chain 0]
      set input_net [[$inst findITerm A] getNet]
      lassign [split $pin_name /] inst_name term_name
      set pin [[[ord::get_db_block] findInst $inst_name] findITerm $term_name]
      set output_net [$pin getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      set done 1
      set removed 1
    }
    if {!$done && $now < $target && !$removed} {
      set name [string map {/ _} $pin_name]
      set buffer [insert_buffer -load_pins [list $pin_name] -buffer_cell [lindex $cells 0] \
        -buffer_name ${name}_delay -net_name ${name}_delay]
      [[ord::get_db_block] findInst [get_full_name $buffer]] setDoNotTouch 1
      set done 1
      set added 1
    }
    if {!$done} {
      break
    }
    estimate_parasitics -global_routing
    incr steps
  }
  return [arrival $pin_name $clock]
}

set sram_times {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] \
               -filter "name == clk"] {
  lappend sram_times [::arrivals::at_pin $pin slow clk_core]
}
set sram [expr {[tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fxrx_intf"} {
    lappend partitions [$inst getName]
  }
}
foreach partition $partitions {
  foreach {clock group} {clk_div2 word clk_div4 overhead} {
    set target [expr {$sram + $::env(FXRX_ROUTED_WORD_STEP) - [dict get $inside $group slow]}]
    set arrival [tune $partition/$clock $clock $target $tolerance $cells 1]
    utl::info FLW 990 [format "%s/%s: %.1f ps for %.1f ps." $partition $clock $arrival $target]
  }
  set word [expr {[arrival $partition/clk_div2 clk_div2] + [dict get $inside word slow]}]
  set target [expr {$word + $::env(FXRX_ROUTED_BEAT_STEP) - [dict get $inside beat slow]}]
  set arrival [tune $partition/clk_core clk_core $target $tolerance $cells]
  utl::info FLW 990 [format "%s/clk_core: %.1f ps for %.1f ps." $partition $arrival $target]
}
foreach line [::arrivals::report $::env(FXRX_INTF_CLOCK_REPORT)] {
  utl::info FLW 991 $line
}

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
foreach line [::arrivals::report $::env(FXRX_INTF_CLOCK_REPORT)] {
  utl::info FLW 992 $line
}
report_worst_slack -max
report_worst_slack -min
