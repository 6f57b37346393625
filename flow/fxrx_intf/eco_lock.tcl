# ECO STAGE: ERRORED MARKERS IN THE LOCK MACHINE
# The stage starts from the routed and filled partition of release 1.2. The
# RTL puts marker_judged = marker_beat & (slot_hit | clean) where it used
# marker_beat, and clean is the inverted output of the rotator's beat_error
# flop. ECO_NETS names the three nets, found by function in the routed
# netlist, and sorts the marker net's loads (scripts/eco_nets.py). A load
# whose registers cannot tell the difference keeps marker_beat or takes
# marker_beat & clean, which keeps slot_hit, a late signal, off the deep
# next-state logic behind it; the others take marker_judged. That is one
# AND2 and one OA21 at most.
#
# Every free site of the routed partition holds a filler, so each gate goes
# into the run of fillers nearest the net that it splices. Only the fillers under it
# are removed, and only the gap that they leave is filled again. No other cell
# moves, and only the nets whose pins changed are routed again.
#
# The stage times the partition on extracted wires before and after the
# change, at SS for setup and FF for hold, and fails if the gate's paths miss
# or if the worst slack of either check drops below the release's.
#
# Environment: DB_IN, DB_OUT, ECO_NETS, ECO_AND_GATE, ECO_OA_GATE, ECO_REPORT, SDC,
# SLOW_LIB_FILES, FAST_LIB_FILES, RC_SCRIPT, RCX_RULES, FILL_CELLS, WORK_DIR,
# MIN_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER, MAX_ROUTING_LAYER,
# ROUTING_ADJUSTMENT.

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
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $::env(ECO_NETS)
set report [open $::env(ECO_REPORT) w]

# The kit has one set of extraction rules, so both corners take one SPEF
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $name
  read_spef -corner slow $name
  read_spef -corner fast $name
}

proc worst {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -corner $corner {*}$args]
  if {[llength $paths] == 0} {
    utl::error FLW 1111 "ECO: no $kind path at $corner $args."
  }
  return [get_property [lindex $paths 0] slack]
}

# RELEASE TIMING
extract $::env(WORK_DIR)/release.spef
set setup_before [worst max slow]
set hold_before [worst min fast]
set marker_setup_before [worst max slow -through [get_nets $eco_marker_net]]
set slot_setup_before [worst max slow -through [get_nets $eco_slot_hit_net]]
set clean_hold_before [worst min fast -through [get_nets $eco_clean_net]]
utl::info FLW 1112 [format "ECO: release, worst setup %.2f ps at SS, worst hold %.2f ps at FF; through marker_beat %.1f ps and slot_hit %.1f ps of setup." \
  $setup_before $hold_before $marker_setup_before $slot_setup_before]

# START LAYOUT
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set start_count [dict size $start_places]

# NETS OF THE CHANGE
foreach {role name} [list marker $eco_marker_net slot_hit $eco_slot_hit_net clean $eco_clean_net] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    utl::error FLW 1101 "ECO: net $name ($role) is not in the database."
  }
  set nets($role) $net
}
if {$eco_gated_net != ""} {
  set nets(gated) [$block findNet $eco_gated_net]
  if {$nets(gated) == "NULL"} {
    utl::error FLW 1101 "ECO: net $eco_gated_net (gated output) is not in the database."
  }
}
if {[llength $eco_clean_loads] + [llength $eco_judged_loads] + [llength $eco_gated_loads] == 0} {
  utl::error FLW 1102 "ECO: no load of $eco_marker_net is to change."
}

# PLACE IN THE FILL
# The gate goes to the fillers nearest the mean of the pins of the net that
# it splices: the loads that it takes over and the driver of its input B.
# The clean flag comes early from a flop 60 um away, so it does not pull the
# gate from the weak cells that it sits between.
proc place_in_fill {block master pins} {
  set units [$block getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set target_x [expr {$sum_x / [llength $pins]}]
  set target_y [expr {$sum_y / [llength $pins]}]
  set width [$master getWidth]
  set height [$master getHeight]

  set rows [dict create]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match "FILLER*" $name] || [string match "DECAP*" $name]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }

  # Each window is a run of abutting fillers, from one filler's left edge
  # to the first one that leaves room for the gate.
  set best {}
  dict for {y fillers} $rows {
    if {abs($y + $height / 2.0 - $target_y) > 20 * $units} {
      continue
    }
    set fillers [lsort -integer -index 0 $fillers]
    set count [llength $fillers]
    for {set first 0} {$first < $count} {incr first} {
      set left [lindex $fillers $first 0]
      set right [lindex $fillers $first 1]
      set last $first
      while {$right - $left < $width && $last + 1 < $count && [lindex $fillers [expr {$last + 1}] 0] == $right} {
        incr last
        set right [lindex $fillers $last 1]
      }
      if {$right - $left < $width} {
        continue
      }
      set distance [expr {abs($left + $width / 2.0 - $target_x) + abs($y + $height / 2.0 - $target_y)}]
      set removed [expr {$last - $first + 1}]
      if {$best == {} || $distance < [lindex $best 0]
          || ($distance == [lindex $best 0] && $removed < [lindex $best 1])} {
        set best [list $distance $removed $left $y [lrange $fillers $first $last]]
      }
    }
  }
  if {$best == {}} {
    utl::error FLW 1104 "ECO: no run of fillers within 20 um of the target holds [$master getName]."
  }
  lassign $best distance removed x y window
  set orient [[lindex $window 0 2] getOrient]
  set names {}
  foreach entry $window {
    lappend names [[lindex $entry 2] getName]
    odb::dbInst_destroy [lindex $entry 2]
  }
  return [list $x $y $orient [expr {$distance / $units}] $names]
}

# Load pins by instance and pin name
proc load_pins {block loads} {
  set pins {}
  foreach load $loads {
    lassign $load inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst == "NULL" || [$inst findITerm $pin_name] == "NULL"} {
      utl::error FLW 1114 "ECO: load $inst_name/$pin_name is not in the database."
    }
    lappend pins [$inst findITerm $pin_name]
  }
  return $pins
}

foreach role [array names nets] {
  foreach iterm [$nets($role) getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver($role) $iterm
    }
  }
}

# Gate name, master, output net, loads, input pins
set gates {}
if {[llength $eco_clean_loads] > 0} {
  lappend gates [list eco_marker_clean $::env(ECO_AND_GATE) eco_marker_cleaned $eco_clean_loads \
    [list A clean B marker]]
}
if {[llength $eco_judged_loads] > 0} {
  lappend gates [list eco_marker_judge $::env(ECO_OA_GATE) eco_marker_judged $eco_judged_loads \
    [list A1 slot_hit A2 clean B marker]]
}
if {[llength $eco_gated_loads] > 0} {
  lappend gates [list eco_gated_judge $::env(ECO_OA_GATE) eco_gated_judged $eco_gated_loads \
    [list A1 slot_hit A2 clean B gated]]
}
set removed_names {}
set placed {}
foreach entry $gates {
  lassign $entry gate_name master_name net_name loads inputs
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    utl::error FLW 1103 "ECO: no master $master_name."
  }
  set pins [load_pins $block $loads]
  lappend pins $driver([dict get $inputs B])
  lassign [place_in_fill $block $master $pins] x y orient distance names
  lappend removed_names {*}$names
  lappend placed [list $gate_name $master $x $y $orient]
  utl::info FLW 1105 [format "ECO: %s (%s) at (%.3f, %.3f) %s, %.2f um from the target; fillers removed: %s" \
    $gate_name $master_name [expr {double($x) / $units}] [expr {double($y) / $units}] $orient $distance $names]
}

# ROUTING STATE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# THE GATES
set new_insts {}
foreach entry $gates place $placed {
  lassign $entry gate_name master_name net_name loads inputs
  lassign $place gate_name master x y orient
  set gate [odb::dbInst_create $block $master $gate_name]
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend new_insts $gate
  set output [odb::dbNet_create $block $net_name]
  foreach iterm [load_pins $block $loads] {
    $iterm disconnect
    $iterm connect $output
  }
  foreach {pin role} $inputs {
    [$gate findITerm $pin] connect $nets($role)
  }
  [$gate findITerm Y] connect $output
}
global_connect

# ROUTING OF THE CHANGED NETS
foreach role [array names nets] {
  set wire [$nets($role) getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(WORK_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  utl::error FLW 1106 "ECO: the router left $violations violations."
}

# FILL OF THE GAP
set before_fill [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
set filled {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} {
    lappend filled "[$inst getName] [[$inst getMaster] getName]"
  }
}
global_connect
check_placement

# KEPT PLACEMENT
set moved 0
set lost 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    if {[dict get $start_places $name] != [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
      utl::warn FLW 1107 "ECO: $name moved."
    }
  }
}
set lost [expr {$start_count - ([llength [$block getInsts]] - [llength $new_insts] - [llength $filled])}]
if {$moved > 0 || $lost != [llength $removed_names]} {
  utl::error FLW 1108 "ECO: $moved start cells moved and $lost removed, where only [llength $removed_names] fillers were to go."
}

# TIMING AFTER THE CHANGE
extract $::env(WORK_DIR)/eco.spef
set setup_after [worst max slow]
set hold_after [worst min fast]
set gate_pins [get_pins -of_objects [get_cells eco_*] -filter "direction == output"]
set gate_setup [worst max slow -through $gate_pins]
set gate_hold [worst min fast -through $gate_pins]
utl::info FLW 1109 [format "ECO: after the change, worst setup %.2f ps at SS, worst hold %.2f ps at FF; through the new gates %.1f ps of setup and %.1f ps of hold." \
  $setup_after $hold_after $gate_setup $gate_hold]
if {$gate_setup < 0 || $gate_hold < 0} {
  report_checks -path_delay min_max -through $gate_pins -digits 1
  utl::error FLW 1110 "ECO: the new gates miss timing."
}
# Slack is compared in steps of 0.1 ps, the precision of the reports.
if {round($setup_after * 10) < round($setup_before * 10) || round($hold_after * 10) < round($hold_before * 10)} {
  report_checks -path_delay min_max -digits 1
  utl::error FLW 1113 "ECO: the change lowers the partition's worst slack."
}

# REPORT
foreach place $placed {
  lassign $place gate_name master x y orient
  puts $report "gate $gate_name [$master getName] at [expr {double($x) / $units}] [expr {double($y) / $units}] $orient"
}
puts $report "nets: $eco_marker_net (marker_beat), $eco_slot_hit_net (slot_hit), $eco_clean_net (clean flag)"
puts $report "loads on marker_beat & clean: $eco_clean_loads"
puts $report "loads on marker_judged: $eco_judged_loads"
puts $report "loads on (slot_hit | clean) & $eco_gated_net: $eco_gated_loads"
puts $report "fillers removed: [llength $removed_names] ($removed_names)"
puts $report "fillers added: [llength $filled] ([join $filled {, }])"
puts $report "start cells moved: $moved"
puts $report "router violations: $violations"
puts $report [format "release: worst setup %.1f ps at SS, worst hold %.1f ps at FF; setup through marker_beat %.1f ps, through slot_hit %.1f ps; hold through the clean flag %.1f ps" \
  $setup_before $hold_before $marker_setup_before $slot_setup_before $clean_hold_before]
puts $report [format "after the change: worst setup %.1f ps at SS, worst hold %.2f ps at FF; through the new gates, setup %.1f ps at SS and hold %.1f ps at FF" \
  $setup_after $hold_after $gate_setup $gate_hold]
puts $report "timing: extracted wires, no derate, functional constraints"
close $report

write_db $::env(DB_OUT)
