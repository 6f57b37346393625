# Static IR drop of the top's grid with every partition drawing its own
# current through its supply pins, one supply net per session.
#
# Environment: DB, LIB_FILES, RC_SCRIPT, POWER_TSV (instance and total_w
# columns), PARTITION_MASTER, PARTITION_MW, SRAM_MASTER, SRAM_MW, NET,
# VOLTS, SOURCE_STEP (um between feed points along each supply pin),
# WORK_DIR, TOP_LIMIT_PCT, PARTITION_DROP_PCT, SUM_LIMIT_PCT.

read_db $::env(DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
source $::env(RC_SCRIPT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net_name $::env(NET)
set volts $::env(VOLTS)
set work $::env(WORK_DIR)

set net [$block findNet $net_name]
if {$net eq "NULL"} {
  utl::error FLW 960 "IR: no supply net $net_name."
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# INSTANCE POWER
# Standard cells take the sign-off workload's power. Each partition takes its
# own run's power and each SRAM the specification's 3 mW; the solver spreads
# a block's current over the pin shapes of its abstract.
set channel [open $::env(POWER_TSV)]
set header [split [gets $channel] \t]
set name_column [lsearch $header instance]
set power_column [lsearch $header total_w]
if {$name_column < 0 || $power_column < 0} {
  utl::error FLW 961 "IR: $::env(POWER_TSV) has no instance or total_w column."
}
set powers [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  dict set powers [lindex $fields $name_column] [lindex $fields $power_column]
}
close $channel

set cells 0
set blocks 0
set total 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $::env(PARTITION_MASTER)} {
    set watts [expr {$::env(PARTITION_MW) / 1000.0}]
    incr blocks
  } elseif {$master eq $::env(SRAM_MASTER)} {
    set watts [expr {$::env(SRAM_MW) / 1000.0}]
    incr blocks
  } elseif {[dict exists $powers [string map {\\ {}} $name]]} {
    set watts [dict get $powers [string map {\\ {}} $name]]
    incr cells
  } else {
    continue
  }
  if {$watts > 0.0} {
    set_pdnsim_inst_power -inst $name -power $watts
    set total [expr {$total + $watts}]
  }
}
utl::info FLW 962 [format "IR: %d cells and %d blocks draw %.2f mW on %s." $cells $blocks \
  [expr {$total * 1000.0}] $net_name]
if {$cells == 0 || $blocks == 0} {
  utl::error FLW 963 "IR: no cell or block power was read."
}

# FEED POINTS
# The net is fed along its top-level pins, which the chip's bumps reach, one
# point every SOURCE_STEP um.
set step [expr {$::env(SOURCE_STEP) * $dbu}]
set ground [expr {[$net getSigType] eq "GROUND"}]
set source_volts [expr {$ground ? 0.0 : $volts}]
set sources [open $work/$net_name.vsrc w]
set points 0
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
      set along_x [expr {[$box getDX] > [$box getDY]}]
      set start [expr {$along_x ? [$box xMin] : [$box yMin]}]
      set stop [expr {$along_x ? [$box xMax] : [$box yMax]}]
      set middle [expr {$along_x ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
      for {set at [expr {$start + $step / 2.0}]} {$at < $stop} {set at [expr {$at + $step}]} {
        set x [expr {($along_x ? $at : $middle) / $dbu}]
        set y [expr {($along_x ? $middle : $at) / $dbu}]
        puts $sources [format "%.3f, %.3f, %.3f, %.4f" $x $y $width $source_volts]
        incr points
      }
    }
  }
}
close $sources
if {$points == 0} {
  utl::error FLW 964 "IR: the net $net_name has no top-level pin to feed it."
}
utl::info FLW 965 "IR: $points feed points on the pins of $net_name."

# SOLUTION
analyze_power_grid -net $net_name -vsrc $work/$net_name.vsrc \
  -voltage_file $work/$net_name.voltage.csv -error_file $work/$net_name.errors.txt

# Worst drop at the top's cells and at the partitions' pins
set worst_cell 0.0
set worst_cell_name ""
set worst_block 0.0
set worst_block_name ""
set read 0
set channel [open $work/$net_name.voltage.csv]
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] < 6 || ![string is double -strict [lindex $fields end]]} {
    continue
  }
  incr read
  set name [lindex $fields 0]
  set voltage [lindex $fields end]
  set drop [expr {$ground ? $voltage : $volts - $voltage}]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    if {$drop > $worst_block} {
      set worst_block $drop
      set worst_block_name $name
    }
  } elseif {$drop > $worst_cell} {
    set worst_cell $drop
    set worst_cell_name $name
  }
}
close $channel
if {$read == 0 || $worst_block_name eq ""} {
  utl::error FLW 966 "IR: the voltage file holds no cell or partition pin of $net_name."
}

set top_pct [expr {100.0 * max($worst_cell, $worst_block) / $volts}]
set block_pct [expr {100.0 * $worst_block / $volts}]
set sum_pct [expr {$block_pct + $::env(PARTITION_DROP_PCT)}]
set report [open $work/$net_name.rpt w]
foreach line [list \
    [format "ir %s top_cells %.3f %% at %s" $net_name [expr {100.0 * $worst_cell / $volts}] $worst_cell_name] \
    [format "ir %s partition_pins %.3f %% at %s" $net_name $block_pct $worst_block_name] \
    [format "ir %s top %.3f %% limit %.2f %%" $net_name $top_pct $::env(TOP_LIMIT_PCT)] \
    [format "ir %s sum %.3f %% (partition own %.3f %%) limit %.2f %%" $net_name $sum_pct \
       $::env(PARTITION_DROP_PCT) $::env(SUM_LIMIT_PCT)]] {
  puts $report $line
  utl::info FLW 967 $line
}
set failed 0
if {$top_pct > $::env(TOP_LIMIT_PCT)} {
  puts $report "FAIL $net_name: the top's drop is over its share"
  set failed 1
}
if {$sum_pct > $::env(SUM_LIMIT_PCT)} {
  puts $report "FAIL $net_name: the drop of both levels is over the rail's limit"
  set failed 1
}
close $report
if {$failed} {
  utl::error FLW 968 "IR: $net_name is over its limit."
}
