source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GENERATOR REGISTERS ON THE RAW CLOCK
# The tree builder balances the dividers with every other clk_core register,
# which would make the divided clocks a whole tree late. Each divider and the
# inverter behind it go beside their own clock mux, the dividers take the
# clock from a buffer of their own on the port's net, and the branch that
# clocked them is removed.
set dividers {}
foreach mux {div2 div4} {
  set mux_inst [$block findInst u_clkgen.u_mux_${mux}.u_cell]
  set net [[$mux_inst findITerm A1] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    $driver setLocation {*}[$mux_inst getLocation]
    if {[[$driver getMaster] isSequential]} {
      lappend dividers $driver
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match "u_clkgen.divide*" [$inst getName]] && [lsearch $dividers $inst] < 0} {
    lappend dividers $inst
    $inst setLocation {*}[[$block findInst u_clkgen.u_mux_div4.u_cell] getLocation]
  }
}

# The scan_mode inverter of each clock mux drives the mux from wherever the
# placer put it, and is held constant in both modes, so no repair sizes it.
foreach mux {core div2 div4 ring} {
  set select [$block findInst u_clkgen.u_mux_${mux}.u_select]
  if {$select ne "NULL"} {
    $select setPlacementStatus PLACED
    $select swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_R]
  }
}

set port_net [[$block findBTerm clk_core] getNet]
set divider_pins {}
foreach inst $dividers {
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $port_net
  lappend divider_pins [get_full_name [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]]
}
lassign [[$block findInst u_clkgen.u_mux_div2.u_cell] getLocation] x y
set ::divider_buffer [insert_buffer -load_pins $divider_pins -buffer_cell BUFx6f_ASAP7_75t_SL \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
  -buffer_name divider_clock -net_name divider_clock]
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_*" [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
utl::info FLW 988 "[llength $dividers] dividers clocked from the port by [get_full_name $::divider_buffer],\
  $removed tree buffers removed."

# CONSTRAINTS FROM THE TREE
# The constraints are read again now that the tree is built, so that port
# delays count from the mean register clock arrival.
read_sdc $::env(FXRX_CTS_SDC)
source $::env(FXRX_FLOW_DIR)/flat_margin.tcl
estimate_parasitics -placement
source $::env(FXRX_FLOW_DIR)/clock_arrivals.tcl
set inside [::arrivals::partition_insertion $::env(FXRX_INTF_CLOCK_REPORT)]

proc register_arrival {} {
  set times {}
  dict for {pin time} [dict get [::clock_arrival::sinks clk_core] slow] {
    if {![string match "u_clkgen.divide*" [get_full_name [$pin instance]]]} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set ::delay_buffers {}
set core_root [[[$block findInst u_clkgen.u_mux_core.u_cell] findITerm Y] getNet]

# SRAM TREE
# The SRAMs get a tree of their own from the clk_core mux, so that they add
# no load to the register tree, and are delayed to the registers' arrival
# further down.
set sram_pin_names {}
foreach pin $::sram_clock_pins {
  $pin connect $core_root
  set inst_name [[$pin getInst] getName]
  lappend sram_pin_names [get_full_name [get_pins -of_objects [get_cells $inst_name] -filter "name == clk"]]
}
lassign [[$block findInst u_clkgen.u_mux_core.u_cell] getLocation] x y
set sram_root [insert_buffer -load_pins $sram_pin_names -buffer_cell BUFx4_ASAP7_75t_SL \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 2.0}]] \
  -buffer_name sram_clock_root -net_name sram_clock]
set sram_net [[[$block findInst [get_full_name $sram_root]] findITerm Y] getNet]
clock_tree_synthesis -clk_nets [list [$sram_net getName]] -max_skew 10 \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
utl::info FLW 982 "SRAM tree from [get_full_name $sram_root] on [$sram_net getName]."

# ARRIVAL ORDER
# At SS the SRAMs are clocked first, the partitions' clk_div2 word and clk_div4
# overhead registers WORD_STEP ps later, and their clk_core registers
# BEAT_STEP ps after the words. Delay buffers go in front of each partition
# clock pin, and in front of the whole clk_core tree where a divided clock
# cannot be made early enough.
set word_step $::env(FXRX_WORD_STEP)
set beat_step $::env(FXRX_BEAT_STEP)
set tolerance $::env(FXRX_STEP_TOLERANCE)
set delay_cells $::env(FXRX_CLOCK_DELAY_CELLS)

proc sram_pins {} {
  return [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] \
    -filter "name == clk"]
}

proc sram_arrival {} {
  set times {}
  foreach pin [sram_pins] {
    lappend times [::arrivals::at_pin $pin slow clk_core]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc pin_arrival {pin clock} {
  return [::arrivals::at_pin [get_pins $pin] slow $clock]
}

# Buffers in front of PIN (or after the driver of NET) until the arrival at
# PIN reaches TARGET within TOLERANCE. The last buffer is swapped for faster
# cells of the list where it overshoots.
proc delay_to {pin clock target tolerance cells {net ""} {limit 12}} {
  set block [ord::get_db_block]
  set arrival [pin_arrival $pin $clock]
  set added 0
  while {$arrival < $target - $tolerance && $added < $limit} {
    set name [string map {/ _ . _ \[ _ \] _} [expr {$net eq "" ? $pin : $net}]]
    if {$net eq ""} {
      set buffer [insert_buffer -load_pins [list $pin] -buffer_cell [lindex $cells 0] \
        -buffer_name ${name}_delay -net_name ${name}_delay]
    } else {
      set buffer [insert_buffer -net $net -buffer_cell [lindex $cells 0] \
        -buffer_name ${name}_delay -net_name ${name}_delay]
    }
    set inst [$block findInst [get_full_name $buffer]]
    lappend ::delay_buffers $inst
    incr added
    estimate_parasitics -placement
    set arrival [pin_arrival $pin $clock]
    foreach cell [lrange $cells 1 end] {
      if {$arrival <= $target + $tolerance} {
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set arrival [pin_arrival $pin $clock]
    }
  }
  return [list $added $arrival]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fxrx_intf"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]

# The divided clocks must reach the partitions no later than the word step
# allows, so the clk_core tree is delayed at its root by what they lack.
proc divided_lateness {partitions inside step} {
  set registers [register_arrival]
  set late -1e9
  foreach partition $partitions {
    foreach {clock group} {clk_div2 word clk_div4 overhead} {
      set target [expr {$registers + $step - [dict get $inside $group slow]}]
      set late [expr {max($late, [pin_arrival $partition/$clock $clock] - $target)}]
    }
  }
  return $late
}
set root_buffers 0
while {[divided_lateness $partitions $inside $word_step] > $tolerance && $root_buffers < 8} {
  set buffer [insert_buffer -net [$core_root getName] -buffer_cell [lindex $delay_cells 0] \
    -buffer_name core_clock_delay -net_name core_clock_delay]
  lappend ::delay_buffers [$block findInst [get_full_name $buffer]]
  incr root_buffers
  estimate_parasitics -placement
}
set registers [register_arrival]
utl::info FLW 983 [format "clk_core root: %d delay buffers, registers at %.1f ps." $root_buffers $registers]

# SRAMs to the registers' arrival, together behind the root of their tree
set sram_common 0
while {[sram_arrival] < $registers - $tolerance && $sram_common < 12} {
  set buffer [insert_buffer -net [$sram_net getName] -buffer_cell [lindex $delay_cells 0] \
    -buffer_name sram_clock_delay -net_name sram_clock_delay]
  lappend ::delay_buffers [$block findInst [get_full_name $buffer]]
  incr sram_common
  estimate_parasitics -placement
}

# REGISTER LEAVES
# The partitions' registers follow the SRAMs by the two steps, so the top's
# registers must not lead the SRAMs, or the clk_core tree spans more than its
# skew limit. The generator's reset synchronizers stay on the raw clock's
# branch, which the root delay does not move, and the tree builder balances
# by its own wire estimate. A leaf or clock gate of either branch more than
# LEAF_WINDOW ps ahead of the later of the registers' and the SRAMs' means
# gets delay buffers in front of it. Feeding late leaves from higher up
# loaded the upper nets and made every leaf later.
# The SRAMs below are delayed to the same reference, not to the registers'
# new mean, which the delays move up.
set reference [expr {max($registers, [sram_arrival])}]
set delayed [::arrivals::delay_early_leaves [list [[$block findBTerm clk_core] getNet] \
  [[[$block findInst u_clkgen.u_mux_core.u_cell] findITerm Y] getNet]] \
  $reference $::env(FXRX_LEAF_WINDOW) $tolerance $delay_cells placement]
lappend ::delay_buffers {*}$delayed
utl::info FLW 989 [format "Register leaves: %d delay buffers for %.1f ps." [llength $delayed] $reference]

set registers [register_arrival]
utl::info FLW 983 [format "Registers at %.1f ps after the leaves." $registers]

# SRAMs one by one, where one is more than LEAF_WINDOW ps early. A delay
# buffer at an SRAM's clock pin adds 30 ps or more, so a pin just under the
# reference is left as it is.
foreach pin [sram_pins] {
  set added 0
  set arrival [pin_arrival [get_full_name $pin] clk_core]
  if {$arrival < $reference - $::env(FXRX_LEAF_WINDOW)} {
    lassign [delay_to [get_full_name $pin] clk_core $reference $tolerance $delay_cells] added arrival
  }
  utl::info FLW 984 [format "%s: %d + %d delay buffers, %.1f ps." [get_full_name $pin] $sram_common $added $arrival]
}
set sram [sram_arrival]

foreach partition $partitions {
  foreach {clock group} {clk_div2 word clk_div4 overhead} {
    set target [expr {$sram + $word_step - [dict get $inside $group slow]}]
    lassign [delay_to $partition/$clock $clock $target $tolerance $delay_cells] added arrival
    utl::info FLW 984 [format "%s/%s: %d delay buffers, %.1f ps for %.1f ps." \
      $partition $clock $added $arrival $target]
  }
  set word [expr {[pin_arrival $partition/clk_div2 clk_div2] + [dict get $inside word slow]}]
  set target [expr {$word + $beat_step - [dict get $inside beat slow]}]
  lassign [delay_to $partition/clk_core clk_core $target $tolerance $delay_cells] added arrival
  utl::info FLW 984 [format "%s/clk_core: %d delay buffers, %.1f ps for %.1f ps." \
    $partition $added $arrival $target]
}
# SCAN CLOCK AT THE RING
# Under scan_mode every clock mux passes clk_scan, in shift and in a capture
# cycle. The ring's tree is far shorter than the clk_core tree, which the
# partitions' arrival order makes long, so clk_scan would reach the clk_ring
# registers about 300 ps before the clk_core registers, and the ring's
# request handshake into clk_core would miss hold in a capture cycle. Delay
# buffers in front of the ring mux's scan input bring the clk_ring registers
# to the clk_core registers' mean arrival on clk_scan. They lie on the scan
# branch alone, so functional timing does not see them. The arrivals are
# measured at SS on a clock of clk_scan's port, with scan_mode held at 1 for
# the measurement only.
proc mean_arrival {pins clock} {
  set times {}
  foreach pin $pins {
    set time [::arrivals::at_pin $pin slow $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "no register of the list is reached by $clock"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set ring_pins [dict keys [dict get [::clock_arrival::sinks clk_ring] slow]]
set core_pins {}
dict for {pin time} [dict get [::clock_arrival::sinks clk_core] slow] {
  if {![string match "u_clkgen.*" [get_full_name [$pin instance]]]} {
    lappend core_pins $pin
  }
}
# SCAN CLOCK AT THE DIVIDED CLOCKS
# In func the divided muxes take their edge from the dividers, which the
# port's clock reaches through a buffer and a register, and the clk_core mux
# takes it from the matched delay, about 84 ps earlier at SS and 38 ps
# earlier at FF on the release layout of e8d5f84; the tree below the muxes
# makes up that lead. Under scan_mode all of them take clk_scan from one net,
# so without the lead the divided clocks reached the partitions' pins 84 to
# 90 ps (SS) and 46 to 53 ps (FF) ahead of clk_core, where in func they come
# within 5 ps (SS) and 16 ps (FF) of it (records checks/24 and checks/28),
# and a clk_div4 to clk_core path inside u_intf2 missed capture hold by
# 0.15 ps at FF (record checks/24). Delay buffers in front of each divided
# mux's scan input now give it nearly the same lead over the clk_core mux's
# scan input at FF, where hold binds, so that the sinks below the muxes see
# clk_scan with nearly the functional steps. The buffers lie on the scan
# branch alone.
# The chain is aimed FXRX_SCAN_DIVIDED_EARLY ps short of the functional lead.
# Inside the partitions the clk_div2 word registers take clk_core data with
# a few ps of hold at FF in func (first_data to wrd_data), while the
# worst clk_div4 to clk_core path held by about 37 ps (the release layout missed by
# 0.15 ps with the divided clocks 37.6 ps early). A trial chain matched at
# SS came 9.8 ps late at FF, and 722 word registers missed capture hold by up
# to 5.6 ps.
proc scan_arrival {pin corner} {
  return [::arrivals::at_pin [get_pins $pin] $corner scan_probe]
}

# Swaps the chain's cells one flavour at a time, faster where the pin is
# late and slower where it is early, until its arrival at CORNER is within
# TOLERANCE of TARGET; where the aim lies between two settings the nearer
# stands.
proc tune_chain {pin corner target tolerance cells insts} {
  set arrival [scan_arrival $pin $corner]
  set last ""
  for {set step 0} {$step < [llength $insts] * [llength $cells]} {incr step} {
    if {abs($arrival - $target) <= $tolerance} {
      break
    }
    set faster [expr {$arrival > $target}]
    if {$last ne "" && [lindex $last 0] != $faster} {
      lassign $last - inst master previous
      if {abs($previous - $target) < abs($arrival - $target)} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set arrival [scan_arrival $pin $corner]
      }
      break
    }
    set done 0
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $cells $master]
      set next [expr {$faster ? $index + 1 : $index - 1}]
      if {$index >= 0 && $next >= 0 && $next < [llength $cells]} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $cells $next]]
        estimate_parasitics -placement
        set last [list $faster $inst $master $arrival]
        set arrival [scan_arrival $pin $corner]
        set done 1
        break
      }
    }
    if {!$done} {
      break
    }
  }
  return $arrival
}

set early $::env(FXRX_SCAN_DIVIDED_EARLY)
set divided_lead {}
foreach corner {slow fast} {
  set core_function [::arrivals::at_pin [get_pins u_clkgen.u_mux_core.u_cell/A1] $corner clk_core]
  foreach mux {div2 div4} {
    dict set divided_lead $mux $corner [expr {[::arrivals::at_pin \
      [get_pins u_clkgen.u_mux_${mux}.u_cell/A1] $corner clk_core] - $core_function}]
  }
}

create_clock -name scan_probe -period 10000 [get_ports clk_scan]
set_propagated_clock [get_clocks scan_probe]
set_case_analysis 1 [get_ports scan_mode]
estimate_parasitics -placement
foreach mux {div2 div4} {
  set input u_clkgen.u_mux_${mux}.u_cell/B1
  set core_input u_clkgen.u_mux_core.u_cell/B1
  set target [expr {[scan_arrival $core_input fast] + [dict get $divided_lead $mux fast] - $early}]
  set insts {}
  set name [string map {/ _ . _} $input]
  while {[scan_arrival $input fast] < $target - $tolerance && [llength $insts] < 12} {
    set buffer [insert_buffer -load_pins [list $input] -buffer_cell [lindex $delay_cells 0] \
      -buffer_name ${name}_delay -net_name ${name}_delay]
    set inst [$block findInst [get_full_name $buffer]]
    lappend insts $inst
    lappend ::delay_buffers $inst
    estimate_parasitics -placement
  }
  tune_chain $input fast $target $tolerance $delay_cells $insts
  foreach corner {slow fast} {
    utl::info FLW 998 [format "%s at %s: functional input %.1f ps after the clk_core mux's, scan input\
      %.1f ps after it with %d delay buffers." $mux $corner [dict get $divided_lead $mux $corner] \
      [expr {[scan_arrival $input $corner] - [scan_arrival $core_input $corner]}] [llength $insts]]
  }
}
set ring_scan [mean_arrival $ring_pins scan_probe]
set core_scan [mean_arrival $core_pins scan_probe]
set ring_input [get_full_name [get_pins -of_objects [get_cells u_clkgen.u_mux_ring.u_cell] -filter "name == B1"]]
set input_target [expr {[pin_arrival $ring_input scan_probe] + $core_scan - $ring_scan}]
lassign [delay_to $ring_input scan_probe $input_target $tolerance $delay_cells "" 24] added arrival
set ring_balanced [mean_arrival $ring_pins scan_probe]
utl::info FLW 995 [format "clk_scan at the clk_ring registers %.1f ps, at the clk_core registers %.1f ps;\
  %d delay buffers at %s bring the ring to %.1f ps." $ring_scan $core_scan $added $ring_input $ring_balanced]
set_case_analysis 0 [get_ports scan_mode]
delete_clock [get_clocks scan_probe]
estimate_parasitics -placement

foreach inst $::delay_buffers {
  $inst setDoNotTouch 1
}
foreach line [::arrivals::report $::env(FXRX_INTF_CLOCK_REPORT)] {
  utl::info FLW 985 $line
}

# SCAN ENABLE
# The functional constraints hold scan_en low, which keeps its net out of every
# repair, while sign-off holds it to the slew limit in both modes. From here on
# it is left free, so that it gets a buffer tree and the shift paths get hold
# repair.
unset_case_analysis [get_ports scan_en]

# SCAN MODE
# scan_mode is constant in both modes, so no repair buffers its nets either,
# and the clock mux selects and the reset synchronizers it reaches broke the
# slew limit (0.62 ns). It is left free for design repair alone, and held
# again for timing repair, so that clk_scan never times functional paths.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement

# TIMING REPAIR
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach line [::arrivals::report $::env(FXRX_INTF_CLOCK_REPORT)] {
  utl::info FLW 986 $line
}
report_worst_slack -max
report_worst_slack -min
