# FLAVOUR SWAP ON THE ROUTED PARTITION
# From the clock tree on, the layout leaves scan_en free, so that shift paths
# get hold repair. The timing views are written in functional mode, with
# scan_en held low, and there the router's timer takes the inputs of wide
# AND-OR cells as switching together and times them up to 20 ps slower each.
# A chain of ten such cells (the hit priority into the lock machine's offset)
# then sets the clk_core pin's minimum period in the view, which the top
# checks. This stage times the routed partition as the views do and moves each
# cell on a path under SWAP_SETUP_MARGIN ps of setup slack at SS to the next
# faster flavour (RVT to LVT, LVT to SLVT), one flavour a round. The flavours
# share their footprint and pins, so no wire changes. Hold is timed at FF
# before and after, and the stage fails if the worst hold drops or if a path
# is still under the margin.
#
# Environment: DB_IN, DB_OUT, SDC, SLOW_LIB_FILES, FAST_LIB_FILES, RC_SCRIPT,
# RCX_RULES, SWAP_SETUP_MARGIN, SWAP_ROUNDS, SWAP_REPORT.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)

# PARASITICS
# The kit has one set of extraction rules, so both corners take one SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(DB_OUT)].swap.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Worst slack over every path group
proc worst {kind corner} {
  set paths [find_timing_paths -path_delay $kind -corner $corner]
  if {[llength $paths] == 0} {
    utl::error FLW 1121 "swap: no $kind path at $corner."
  }
  set slacks {}
  foreach path $paths {
    lappend slacks [get_property $path slack]
  }
  return [tcl::mathfunc::min {*}$slacks]
}

set margin $::env(SWAP_SETUP_MARGIN)
set setup_before [worst max slow]
set hold_before [worst min fast]
utl::info FLW 1122 [format "swap: before, worst setup %.1f ps at SS, worst hold %.1f ps at FF." \
  $setup_before $hold_before]

# SWAP ROUNDS
set db [ord::get_db]
set swapped {}
for {set round 1} {$round <= $::env(SWAP_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_sequential] || [get_property $pin is_clock]} {
        continue
      }
      dict set cells [get_full_name $cell] 1
    }
  }
  set count 0
  foreach name [dict keys $cells] {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
      continue
    }
    set faster [$db findMaster ${base}[dict get {R L L SL} $flavour]]
    if {$faster == "NULL"} {
      continue
    }
    $inst swapMaster $faster
    lappend swapped "$name $master [$faster getName]"
    incr count
  }
  set slack [worst max slow]
  utl::info FLW 1123 [format "swap: round %d, %d paths under %.1f ps, %d cells swapped, worst setup now %.1f ps." \
    $round [llength $paths] $margin $count $slack]
  if {$count == 0} {
    break
  }
}

# RESULT
set setup_after [worst max slow]
set hold_after [worst min fast]
utl::info FLW 1124 [format "swap: after, worst setup %.1f ps at SS, worst hold %.1f ps at FF, %d cells swapped." \
  $setup_after $hold_after [llength $swapped]]
set report [open $::env(SWAP_REPORT) w]
puts $report "timing: functional constraints with scan_en held low, extracted wires"
puts $report [format "before: worst setup %.1f ps at SS, worst hold %.1f ps at FF" $setup_before $hold_before]
puts $report [format "after: worst setup %.1f ps at SS, worst hold %.1f ps at FF" $setup_after $hold_after]
puts $report "cells swapped: [llength $swapped]"
foreach entry $swapped {
  puts $report "  $entry"
}
close $report

if {$setup_after < $margin} {
  report_checks -path_delay max -corner slow -digits 1
  utl::error FLW 1125 [format "swap: setup is still %.1f ps, under the margin of %.1f ps." $setup_after $margin]
}
# Slack is compared in steps of 0.1 ps, the precision of the reports.
if {round($hold_after * 10) < round($hold_before * 10)} {
  report_checks -path_delay min -corner fast -digits 1
  utl::error FLW 1126 "swap: the swaps lower the worst hold."
}

write_db $::env(DB_OUT)
