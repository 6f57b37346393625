# ECO STAGE: SLEW ON THE ROUTED TOP
# Extraction gives some partition output nets more slew than the estimates
# that the flow repairs against: a partition pin drives a long wire to a
# buffer that repair placed near the SRAMs. This stage reads the routed and
# filled database, extracts it, and puts one buffer next to the driver of each
# net whose slew at the slow corner is within ECO_SLEW_MARGIN percent of the
# limit, or over it. Only the new buffers are placed, only their nets are
# routed again, and the fill is rebuilt. The stage fails if a pin is still over
# the limit after the change, if the router leaves violations, or if setup
# slack drops. It also reports the registers' clock pins above the clock slew
# limit at the typical corner, less ECO_CLOCK_MARGIN percent, before and
# after, and changes nothing for them: one size up for their leaf buffers,
# which are the largest but one already, put 108 pins over the limit where 3
# had been, because these leaf nets are bound by their wires.
#
#
# Ingress port buffers take the SLVT flavour, for flat timing (below).
#
# Before the rest, the beat step of each partition is set on extracted wires
# (BEAT STEP, below).
#
# The stage also mends hold on the extracted wires: an endpoint under
# ECO_HOLD_MARGIN ps of hold slack at SS or FF gets one delay cell in front
# of it, where its setup slack at SS is at least ECO_HOLD_SETUP_ROOM ps. The
# flow repairs hold on estimates, and the clock steps set on extracted wires
# move a few endpoints by a picosecond or two.
#
# Egress ports get ECO_PORT_HOLD_PS of hold slack at FF in the top's own
# timing: flat timing of the hierarchy counts the egress budget from a
# reference about 45 ps later, and the port held by 35.9 ps here missed by
# 9.2 ps flat on the release layout of f986959. A port under the aim gets
# as many delay cells in front of it as ECO_PORT_CELL_PS, the least that one
# cell adds at FF, calls for, where its setup slack at SS leaves
# ECO_HOLD_SETUP_ROOM ps plus ECO_PORT_CELL_SETUP_PS for each cell.
#
# The stage also times a capture cycle under scan_mode (the clock, mode and
# uncertainty of constraints/fxrx.capture.sdc: a clock on clk_scan's port,
# scan_mode at 1, scan_en at 0, ECO_CAPTURE_UNCERTAINTY ps of hold
# uncertainty), paths launched and captured by that clock alone. The tree hook
# brings the ring's registers to the clk_core registers' mean arrival at SS,
# but its delay chain shrinks more than the deep clk_core tree at FF, where
# the ring's request handshake into clk_core missed hold by up to 34.2 ps on
# the trial layout of 8dce8d6 (record checks/24). Each top register endpoint
# under ECO_CAPTURE_HOLD_PS of capture hold slack at SS or FF gets as many
# delay cells in front of it as ECO_PORT_CELL_PS calls for, where its
# functional setup slack at SS leaves room as for the ports. Endpoints on a
# partition's pins are reported and left alone, since a cell there would
# delay the functional path too. The stage fails if a top register still
# misses capture hold after the change.
#
# In shift mode (scan_mode and scan_en at 1) the tester changes the
# functional inputs from the mean clk_scan arrival on (min 0 ps in
# constraints/fxrx.shift.sdc). The ring's registers sit behind the ring mux's
# scan delay, which brings them to the clk_core registers' mean in a capture
# cycle but leaves ring_in little hold into them while shifting (18.4 ps
# missed at SS before this pass, record fxrx/21). Each top
# register that an input of ECO_SHIFT_INPUTS reaches under ECO_SHIFT_HOLD_PS
# of shift hold slack at SS, TT or FF gets delay cells in front of it, as for
# capture hold, where its functional setup leaves room. The stage fails if
# one still misses after the change.
#
# Environment: DB_IN, DB_OUT, SDC, LIB_FILES (slow corner), TYPICAL_LIB_FILES,
# FAST_LIB_FILES, RC_SCRIPT, RCX_RULES, SLEW_LIMIT_PS, ECO_SLEW_MARGIN,
# CLOCK_SLEW_LIMIT_PS, ECO_CLOCK_MARGIN, ECO_BUFFER, ECO_HOLD_MARGIN,
# ECO_HOLD_SETUP_ROOM, ECO_HOLD_CELL, ECO_PORTS, ECO_PORT_HOLD_PS,
# ECO_PORT_CELL_PS, ECO_PORT_CELL_SETUP_PS, ECO_CAPTURE_HOLD_PS,
# ECO_CAPTURE_UNCERTAINTY, ECO_SHIFT_INPUTS, ECO_SHIFT_HOLD_PS, ECO_BEAT_MIN,
# ECO_BEAT_MAX, ECO_BEAT_AIM, ECO_BEAT_TOLERANCE, ECO_BEAT_FF_MIN, ECO_BEAT_CELL,
# ECO_BEAT_CELL_PS, FXRX_FLOW_DIR, FXRX_INTF_CLOCK_REPORT, FILL_CELLS,
# WORK_DIR, NUM_CORES,
# MIN_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER, MAX_ROUTING_LAYER,
# ROUTING_ADJUSTMENT.

define_corners slow typical fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty -corner typical $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
set_thread_count $::env(NUM_CORES)

set work $::env(WORK_DIR)
set limit $::env(SLEW_LIMIT_PS)
set aim [expr {$limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set block [ord::get_db_block]

set clock_limit $::env(CLOCK_SLEW_LIMIT_PS)
set clock_aim [expr {$clock_limit * (1.0 - $::env(ECO_CLOCK_MARGIN) / 100.0)}]

# The kit has one set of extraction rules, so both corners take one SPEF
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $name
  read_spef -corner slow $name
  read_spef -corner typical $name
  read_spef -corner fast $name
}

# Endpoints under the hold margin at either corner, with room for setup
proc hold_endpoints {margin room} {
  set found {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name $pin]
      if {[lsearch -exact $found $name] >= 0} {
        continue
      }
      set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack]
      if {$setup eq "" || $setup < $room} {
        utl::warn FLW 969 [format "ECO: hold at %s has only %s ps of setup room." $name $setup]
        continue
      }
      lappend found $name
    }
  }
  return $found
}

# {port cells} for each output port of PATTERN under AIM ps of hold slack at
# FF, with the number of delay cells it takes
proc port_hold {pattern aim step room step_setup} {
  set found {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay min -corner fast -to $port] 0]
    if {$path eq ""} {
      utl::error FLW 963 "ECO: port [get_full_name $port] has no hold check at FF."
    }
    set slack [get_property $path slack]
    if {$slack >= $aim} {
      continue
    }
    set cells [expr {int(ceil(($aim - $slack) / $step))}]
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $port] 0] slack]
    if {$setup eq "" || $setup < $room + $cells * $step_setup} {
      utl::warn FLW 964 [format "ECO: port %s holds by %.1f ps and has only %s ps of setup room." \
        [get_full_name $port] $slack $setup]
      continue
    }
    lappend found [list [get_full_name $port] $cells]
  }
  return $found
}

proc port_hold_worst {pattern} {
  set worst 1e9
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay min -corner fast -to $port] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# CAPTURE MODE
# The functional constraints hold scan_mode and scan_en at 0. The capture
# cycle adds a clock on clk_scan's port and sets scan_mode to 1, which passes
# clk_scan at every clock mux; it is timed on paths from and to that clock
# alone, and the functional constraints come back after.
proc capture_mode {on} {
  if {$on} {
    create_clock -name capture_probe -period 10000 [get_ports clk_scan]
    set_propagated_clock [get_clocks capture_probe]
    set_clock_uncertainty -hold $::env(ECO_CAPTURE_UNCERTAINTY) [get_clocks capture_probe]
    set_case_analysis 1 [get_ports scan_mode]
  } else {
    set_case_analysis 0 [get_ports scan_mode]
    delete_clock [get_clocks capture_probe]
  }
}

# {slack corner endpoint} of each capture hold path under AIM ps at SS or FF,
# the worst corner of each endpoint
proc capture_misses {aim} {
  set found [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -from [get_clocks capture_probe] \
                    -to [get_clocks capture_probe] -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $aim] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $found $name] || [lindex [dict get $found $name] 0] > $slack} {
        dict set found $name [list $slack $corner]
      }
    }
  }
  set list {}
  dict for {name entry} $found {
    lappend list [list {*}$entry $name]
  }
  return [lsort -real -index 0 $list]
}

# {pin cells} for each top register endpoint under AIM ps of capture hold
# slack; partition pins and ports are reported and left alone
proc capture_hold {aim step room step_setup} {
  capture_mode 1
  set misses [capture_misses $aim]
  capture_mode 0
  set found {}
  foreach entry $misses {
    lassign $entry slack corner name
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 || [get_property [get_cells -of_objects $pin] is_macro]} {
      utl::warn FLW 914 [format "ECO: capture hold at %s is %.1f ps (%s), not on a top register; left alone." \
        $name $slack $corner]
      continue
    }
    set cells [expr {int(ceil(($aim - $slack) / $step))}]
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack]
    if {$setup eq "" || $setup < $room + $cells * $step_setup} {
      utl::warn FLW 915 [format "ECO: capture hold at %s is %.1f ps and it has only %s ps of setup room." \
        $name $slack $setup]
      continue
    }
    lappend found [list $name $cells]
  }
  return $found
}

proc capture_hold_worst {} {
  capture_mode 1
  set worst 1e9
  set where ""
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -from [get_clocks capture_probe] \
                        -to [get_clocks capture_probe]] 0]
    if {$path ne "" && [get_property $path slack] < $worst} {
      set worst [get_property $path slack]
      set where "[get_full_name [get_property $path endpoint]] ($corner)"
    }
  }
  capture_mode 0
  return [list $worst $where]
}

# SHIFT MODE
# A clock on clk_scan's port with scan_mode and scan_en at 1, and the
# functional inputs' shift budget against its mean arrival, as the shift
# constraints give them. Only paths from those inputs are judged.
proc shift_mode {on} {
  set inputs [get_ports $::env(ECO_SHIFT_INPUTS)]
  if {$on} {
    create_clock -name shift_probe -period 10000 [get_ports clk_scan]
    set_propagated_clock [get_clocks shift_probe]
    set_clock_uncertainty -hold $::env(ECO_CAPTURE_UNCERTAINTY) [get_clocks shift_probe]
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival shift_probe] -min 0 -add_delay $inputs
  } else {
    unset_input_delay -clock [get_clocks shift_probe] $inputs
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
    delete_clock [get_clocks shift_probe]
  }
}

# {slack corner endpoint} of each shift hold path from the inputs under AIM
# ps at SS, TT or FF, the worst corner of each endpoint
proc shift_misses {aim} {
  set found [dict create]
  foreach corner {slow typical fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -from [get_ports $::env(ECO_SHIFT_INPUTS)] \
                    -to [get_clocks shift_probe] -group_path_count 100000 -endpoint_path_count 10 \
                    -slack_max $aim] {
      if {[get_full_name [get_property $path startpoint_clock]] ne "shift_probe"} {
        continue
      }
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $found $name] || [lindex [dict get $found $name] 0] > $slack} {
        dict set found $name [list $slack $corner]
      }
    }
  }
  set list {}
  dict for {name entry} $found {
    lappend list [list {*}$entry $name]
  }
  return [lsort -real -index 0 $list]
}

# {pin cells} for each top register under AIM ps of shift hold slack
proc shift_hold {aim step room step_setup} {
  shift_mode 1
  set misses [shift_misses $aim]
  shift_mode 0
  set found {}
  foreach entry $misses {
    lassign $entry slack corner name
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 || [get_property [get_cells -of_objects $pin] is_macro]} {
      utl::warn FLW 917 [format "ECO: shift hold at %s is %.1f ps (%s), not on a top register; left alone." \
        $name $slack $corner]
      continue
    }
    set cells [expr {int(ceil(($aim - $slack) / $step))}]
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack]
    if {$setup eq "" || $setup < $room + $cells * $step_setup} {
      utl::warn FLW 918 [format "ECO: shift hold at %s is %.1f ps and it has only %s ps of setup room." \
        $name $slack $setup]
      continue
    }
    lappend found [list $name $cells]
  }
  return $found
}

proc shift_hold_worst {} {
  shift_mode 1
  set worst 1e9
  set where ""
  foreach corner {slow typical fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -from [get_ports $::env(ECO_SHIFT_INPUTS)] \
                    -to [get_clocks shift_probe] -group_path_count 100000 -endpoint_path_count 10 -slack_max 1e6] {
      if {[get_full_name [get_property $path startpoint_clock]] ne "shift_probe"} {
        continue
      }
      if {[get_property $path slack] < $worst} {
        set worst [get_property $path slack]
        set where "[get_full_name [get_property $path endpoint]] ($corner)"
      }
    }
  }
  shift_mode 0
  return [list $worst $where]
}

# The pins whose slew is above the aim at a corner, from the report of
# violators. The clock aim bounds clock paths, the data aim the rest.
proc slew_violators {aim corner {clock_aim ""}} {
  set_max_transition $aim [current_design]
  set_max_transition -clock_path [expr {$clock_aim != "" ? $clock_aim : $aim}] [all_clocks]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1 -corner $corner
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      utl::error FLW 970 "ECO: unread line of the slew report: $line"
    }
  }
  return $pins
}

# INGRESS PORT BUFFERS
# Flat timing counts the ingress budget from a reference about 46 ps later
# than the top's own, and an ingress path with 45.1 ps of slack in the top's
# timing missed by 1.3 ps flat (runs/fxrx/14). Each ingress port's buffer
# takes the fastest threshold flavour of its size, which keeps its footprint
# and pins, so the routing stands.
set swapped 0
foreach bterm [$block getBTerms] {
  if {![string match "ing*" [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} {
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
      $inst setDoNotTouch $touch
      incr swapped
    }
  }
}
utl::info FLW 992 "ECO: $swapped ingress port buffers take the SLVT flavour."

# The buffer goes 1.5 um outside the driver pin, on the side away from its
# own cell or partition, and legalization moves it to the nearest free site.
proc buffer_location {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set cell [[$iterm getInst] getBBox]
  set step [expr {1.5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set sides [list [list [expr {$x - [$cell xMin]}] [expr {-$step}] 0] \
    [list [expr {[$cell xMax] - $x}] $step 0] \
    [list [expr {$y - [$cell yMin]}] 0 [expr {-$step}]] \
    [list [expr {[$cell yMax] - $y}] 0 $step]]
  lassign [lindex [lsort -real -index 0 $sides] 0] distance dx dy
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {($x + $dx) / $units}] [expr {($y + $dy) / $units}]]
}

# BEAT STEP ON EXTRACTED WIRES
# The specification's arrival order puts each partition's clk_core beat
# registers 20 to 30 ps after its clk_div2 word registers at SS, which the
# partition's hold from beat A into the word register assumes. The tree hook
# sets the step on estimates, the global-route hook again on global-route
# parasitics, and the route hook by flavour swaps of the delay buffers on
# extracted wires. On the layout of c967335 the global-route hook took every
# delay buffer out of the clk_core chains of u_intf1 to u_intf3, and
# extracted, their beats came only 1.8 to 5.5 ps after the words; flat hold
# from beat A into the word register then missed by 10.7 ps at SS and 7.4 ps
# at FF (record checks/37). Here, on extracted wires, a partition whose
# beats come less than ECO_BEAT_MIN ps after its words gets delay cells
# (ECO_BEAT_CELL) in front of its clk_core pin, as many as ECO_BEAT_CELL_PS
# at SS calls for to reach ECO_BEAT_AIM; they are placed and routed alone,
# the wires are extracted again. The flavours of all delay cells in front
# of the pin (tune_beat) are then set so that the step lies within
# ECO_BEAT_TOLERANCE of the aim at SS and is at least ECO_BEAT_FF_MIN at FF,
# where the partition's hold from beat A into the word register binds: with
# words 60 to 65 ps after the SRAMs on a trial build of 7b4033a, u_intf3's
# beats came 20.8 ps after its words at SS but 12.5 ps at FF, and that path
# missed flat hold at FF by 10.5 ps. A partition gets a cell when even the
# slowest flavours leave its step short at either corner. The pass repeats
# at most three times, one cell a round for each ECO_BEAT_CELL_PS lacking,
# rounded, so that a round does not overshoot by more than half a cell; it
# fails if a step is still outside ECO_BEAT_MIN to ECO_BEAT_MAX at SS or
# under ECO_BEAT_FF_MIN at FF, or if it costs setup slack. Words and beats are the partition's own mean register
# arrival (its clock report) added to the arrival at its pin; the steps at
# FF are reported alongside.
source $::env(FXRX_FLOW_DIR)/clock_arrivals.tcl
set inside [::arrivals::partition_insertion $::env(FXRX_INTF_CLOCK_REPORT)]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fxrx_intf"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]

# {word beat} of PARTITION at CORNER, each the pin arrival plus the
# partition's own mean register latency
proc beat_step {partition corner inside} {
  set word [::arrivals::at_pin [get_pins $partition/clk_div2] $corner clk_div2]
  set beat [::arrivals::at_pin [get_pins $partition/clk_core] $corner clk_core]
  if {$word eq "" || $beat eq ""} {
    utl::error FLW 922 "ECO: no clock arrival at the clock pins of $partition ($corner)."
  }
  return [list [expr {$word + [dict get $inside word $corner]}] [expr {$beat + [dict get $inside beat $corner]}]]
}

proc report_beat_steps {partitions inside label} {
  set low 1e9
  set high -1e9
  set fast_low 1e9
  foreach partition $partitions {
    lassign [beat_step $partition slow $inside] word beat
    lassign [beat_step $partition fast $inside] fast_word fast_beat
    set step [expr {$beat - $word}]
    set low [expr {min($low, $step)}]
    set high [expr {max($high, $step)}]
    set fast_low [expr {min($fast_low, $fast_beat - $fast_word)}]
    set cells [beat_delay_cells $partition]
    utl::info FLW 923 [format "ECO: %s, %s: beats %.1f ps after the words at SS, %.1f ps at FF; %d delay cells at clk_core (%s)." \
      $label $partition $step [expr {$fast_beat - $fast_word}] [llength [beat_chain $partition]] [join [beat_flavours $cells] ,]]
  }
  return [list $low $high $fast_low]
}

# The delay cells in front of PARTITION's clk_core pin that this pass added,
# nearest the pin first
proc beat_chain {partition} {
  set block [ord::get_db_block]
  set net [[[$block findInst $partition] findITerm clk_core] getNet]
  set chain {}
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match "eco_beat*" [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# The delay cells in front of PARTITION's clk_core pin, the route hook's and
# this pass's, nearest the pin first
proc beat_delay_cells {partition} {
  set block [ord::get_db_block]
  set net [[[$block findInst $partition] findITerm clk_core] getNet]
  set chain {}
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match "eco_beat*" [$driver getName]] && ![string match "*_delay*" [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Threshold flavour of a delay cell: the footprint and pins stay, so the
# routing stands.
proc beat_set_flavour {inst flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem now]} {
    return
  }
  if {$now eq $flavour} {
    return
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $stem$flavour]
  $inst setDoNotTouch $touch
}

proc beat_flavours {cells} {
  set flavours {}
  foreach inst $cells {
    regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour
    lappend flavours $flavour
  }
  return $flavours
}

# Every setting of the flavours of the partition's clk_core delay cells is
# timed at SS and FF, since the step at FF does not follow the step at SS:
# the same SS step came with 12.5 to 29.3 ps at FF, by the flavours of the
# two chains. A setting is fit when the SS step lies within TOLERANCE of AIM
# and the FF step is at least FF_MIN; of the fit settings the one nearest the
# aim at SS is taken, and the larger FF step breaks a tie. Without a fit
# setting, the one that least misses is taken (the FF shortfall and the SS
# distance beyond the tolerance, added). Returns 1 when the setting is fit.
proc tune_beat {partition inside aim tolerance ff_min} {
  set cells [beat_delay_cells $partition]
  if {[llength $cells] == 0} {
    return 0
  }
  set best ""
  set best_key {}
  set count [expr {int(pow(3, [llength $cells]))}]
  for {set code 0} {$code < $count} {incr code} {
    set setting {}
    set rest $code
    foreach inst $cells {
      lappend setting [lindex {R L SL} [expr {$rest % 3}]]
      set rest [expr {$rest / 3}]
    }
    foreach inst $cells flavour $setting {
      beat_set_flavour $inst $flavour
    }
    lassign [beat_step $partition slow $inside] word beat
    lassign [beat_step $partition fast $inside] fast_word fast_beat
    set ss [expr {$beat - $word}]
    set ff [expr {$fast_beat - $fast_word}]
    set miss [expr {max(0.0, $ff_min - $ff) + max(0.0, abs($ss - $aim) - $tolerance)}]
    set key [list [expr {$miss > 0 ? 1 : 0}] $miss [expr {abs($ss - $aim)}] [expr {-$ff}]]
    if {$best eq "" || [beat_key_less $key $best_key]} {
      set best $setting
      set best_key $key
    }
  }
  foreach inst $cells flavour $best {
    beat_set_flavour $inst $flavour
  }
  return [expr {[lindex $best_key 0] == 0}]
}

# Lexicographic order of two keys of numbers
proc beat_key_less {a b} {
  foreach x $a y $b {
    if {$x < $y - 1e-6} {
      return 1
    }
    if {$x > $y + 1e-6} {
      return 0
    }
  }
  return 0
}

# Whether even the slowest setting of PARTITION's clk_core delay cells leaves
# its beats short of BEAT_MIN at SS or of FF_MIN at FF, so that it needs
# another cell
proc beat_short {partition inside beat_min ff_min} {
  set cells [beat_delay_cells $partition]
  set kept [beat_flavours $cells]
  foreach inst $cells {
    beat_set_flavour $inst R
  }
  lassign [beat_step $partition slow $inside] word beat
  lassign [beat_step $partition fast $inside] fast_word fast_beat
  foreach inst $cells flavour $kept {
    beat_set_flavour $inst $flavour
  }
  return [expr {$beat - $word < $beat_min || $fast_beat - $fast_word < $ff_min}]
}

# The nets of each new cell, for routing
proc new_cell_nets {buffer touched} {
  upvar $touched list
  foreach iterm [[[ord::get_db_block] findInst [get_full_name $buffer]] getITerms] {
    set other [$iterm getNet]
    if {$other != "NULL" && ![$other isSpecial] && [lsearch -exact $list [$other getName]] < 0} {
      lappend list [$other getName]
    }
  }
}

# Places the cells that are not in BEFORE, with every other cell locked,
# and routes the nets of TOUCHED again.
proc place_and_route {before touched work} {
  set block [ord::get_db_block]
  set added {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    utl::info FLW 975 "ECO: [$inst getName] at [$inst getLocation]"
  }
  foreach net_name $touched {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $work/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    utl::error FLW 976 "ECO: the router left $violations violations."
  }
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

set beat_min $::env(ECO_BEAT_MIN)
set beat_max $::env(ECO_BEAT_MAX)
set beat_aim $::env(ECO_BEAT_AIM)
set beat_tolerance $::env(ECO_BEAT_TOLERANCE)
set beat_ff_min $::env(ECO_BEAT_FF_MIN)
set routing_set 0
extract $work/eco_beat_0.spef
set beat_setup_before [sta::worst_slack_cmd max]
report_beat_steps $partitions $inside "before the beat pass"
for {set round 1} {$round <= 3} {incr round} {
  # Flavours first, where the delay cells can move the steps
  set short {}
  foreach partition $partitions {
    if {![tune_beat $partition $inside $beat_aim $beat_tolerance $beat_ff_min]
        && [beat_short $partition $inside $beat_min $beat_ff_min]} {
      lassign [beat_step $partition slow $inside] word beat
      set step [expr {$beat - $word}]
      lappend short [list $partition [expr {max(1, int(round(($beat_aim - $step) / $::env(ECO_BEAT_CELL_PS))))}]]
    }
  }
  if {[llength $short] == 0} {
    break
  }
  if {!$routing_set} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      $::env(ROUTING_ADJUSTMENT)
    set routing_set 1
  }
  remove_fillers
  global_route -start_incremental
  set before [instance_names]
  set touched {}
  foreach entry $short {
    lassign $entry partition cells
    set pin [[$block findInst $partition] findITerm clk_core]
    for {set cell 0} {$cell < $cells} {incr cell} {
      set buffer [insert_buffer -load_pins [list $partition/clk_core] -buffer_cell $::env(ECO_BEAT_CELL) \
        -location [buffer_location $pin] -buffer_name eco_beat -net_name eco_beat]
      set inst [$block findInst [get_full_name $buffer]]
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setSigType CLOCK
      new_cell_nets $buffer touched
    }
    utl::info FLW 924 "ECO: round $round, $cells delay cells in front of $partition/clk_core."
  }
  place_and_route $before $touched $work
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract $work/eco_beat_$round.spef
  report_beat_steps $partitions $inside "round $round, routed"
}
# The cells of the last round get their flavours too
foreach partition $partitions {
  tune_beat $partition $inside $beat_aim $beat_tolerance $beat_ff_min
}
lassign [report_beat_steps $partitions $inside "after the beat pass"] beat_low beat_high fast_low
if {$beat_low < $beat_min || $beat_high > $beat_max} {
  utl::error FLW 925 [format "ECO: beats come %.1f to %.1f ps after the words, outside %s to %s ps." \
    $beat_low $beat_high $beat_min $beat_max]
}
if {$fast_low < $beat_ff_min} {
  utl::error FLW 928 [format "ECO: beats come %.1f ps after the words at FF, under %s ps." $fast_low $beat_ff_min]
}
set beat_setup_after [sta::worst_slack_cmd max]
utl::info FLW 926 [format "ECO: worst setup slack %.1f ps at SS before the beat pass, %.1f ps after." \
  $beat_setup_before $beat_setup_after]
if {$beat_setup_after < $beat_setup_before - 1.0 && $beat_setup_after < 0} {
  report_checks -path_delay max -digits 1
  utl::error FLW 927 "ECO: the beat pass costs setup slack."
}

# DRIVERS TO BUFFER
extract $work/eco_before.spef
set slack_before [sta::worst_slack_cmd max]
utl::info FLW 979 "ECO: before the change, worst setup slack [format %.1f $slack_before] ps at SS."

# Clock leaf nets over the clock aim at the typical corner
set clock_nets {}
foreach pin_name [slew_violators $limit typical $clock_aim] {
  # The limit holds at registers' and SRAMs' clock pins; the tree's own
  # buffers and a forwarded clock port keep the data limit.
  if {![regexp {/(CLK|clk)$} $pin_name] || [llength [get_pins -quiet $pin_name]] == 0} {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
  if {[$net getSigType] == "CLOCK" && [lsearch -exact $clock_nets [$net getName]] < 0} {
    lappend clock_nets [$net getName]
    utl::info FLW 988 "ECO: clock pin $pin_name on [$net getName] above the aim at TT."
  }
}
utl::info FLW 982 "ECO: [llength $clock_nets] clock leaf nets above [format %.1f $clock_aim] ps at TT, left as they are."

set pins [slew_violators $aim slow]
set nets {}
foreach pin_name $pins {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set net_name [get_full_name $net]
  if {[lsearch -exact $nets $net_name] < 0} {
    lappend nets $net_name
  }
}
utl::info FLW 971 "ECO: [llength $pins] pins above [format %.0f $aim] ps on [llength $nets] nets."
set_max_transition $limit [current_design]
set hold_pins [hold_endpoints $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_SETUP_ROOM)]
set hold_before [sta::worst_slack_cmd min]
utl::info FLW 987 [format "ECO: %d endpoints under %s ps of hold slack; worst hold %.1f ps." \
  [llength $hold_pins] $::env(ECO_HOLD_MARGIN) $hold_before]
set port_pins [port_hold $::env(ECO_PORTS) $::env(ECO_PORT_HOLD_PS) $::env(ECO_PORT_CELL_PS) \
  $::env(ECO_HOLD_SETUP_ROOM) $::env(ECO_PORT_CELL_SETUP_PS)]
set port_cells 0
foreach entry $port_pins {
  incr port_cells [lindex $entry 1]
}
utl::info FLW 965 [format "ECO: %d ports of %s under %s ps of hold slack at FF (worst %.1f ps), %d delay cells." \
  [llength $port_pins] $::env(ECO_PORTS) $::env(ECO_PORT_HOLD_PS) [port_hold_worst $::env(ECO_PORTS)] $port_cells]
set capture_pins [capture_hold $::env(ECO_CAPTURE_HOLD_PS) $::env(ECO_PORT_CELL_PS) \
  $::env(ECO_HOLD_SETUP_ROOM) $::env(ECO_PORT_CELL_SETUP_PS)]
set capture_cells 0
foreach entry $capture_pins {
  incr capture_cells [lindex $entry 1]
}
lassign [capture_hold_worst] capture_before capture_where
utl::info FLW 912 [format "ECO: %d registers under %s ps of capture hold slack (worst %.1f ps at %s), %d delay cells." \
  [llength $capture_pins] $::env(ECO_CAPTURE_HOLD_PS) $capture_before $capture_where $capture_cells]
set shift_pins [shift_hold $::env(ECO_SHIFT_HOLD_PS) $::env(ECO_PORT_CELL_PS) \
  $::env(ECO_HOLD_SETUP_ROOM) $::env(ECO_PORT_CELL_SETUP_PS)]
set shift_cells 0
foreach entry $shift_pins {
  incr shift_cells [lindex $entry 1]
}
lassign [shift_hold_worst] shift_before shift_where
utl::info FLW 919 [format "ECO: %d registers under %s ps of shift hold slack from the inputs (worst %.1f ps at %s), %d delay cells." \
  [llength $shift_pins] $::env(ECO_SHIFT_HOLD_PS) $shift_before $shift_where $shift_cells]
if {[llength $nets] == 0 && [llength $hold_pins] == 0 && [llength $port_pins] == 0 && [llength $capture_pins] == 0
    && [llength $shift_pins] == 0} {
  utl::info FLW 972 "ECO: nothing to change; the database is written unchanged."
  write_db $::env(DB_OUT)
  return
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set touched {}
set count 0
foreach net_name $nets {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    utl::error FLW 973 "ECO: net $net_name has no driver."
  }
  set location [buffer_location $driver]
  set buffer [insert_buffer -buffer_cell $::env(ECO_BUFFER) -net [get_nets $net_name] \
    -location $location -buffer_name eco_slew -net_name eco_slew]
  incr count
  lappend touched $net_name
  foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
    set other [$iterm getNet]
    if {$other != "NULL" && [lsearch -exact $touched [$other getName]] < 0} {
      lappend touched [$other getName]
    }
  }
}

# One delay cell in front of each hold endpoint, beside it
set block_dbu [$block getDbUnitsPerMicron]
foreach pin_name $hold_pins {
  set box [[sta::sta_to_db_pin [get_pins $pin_name]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer [insert_buffer -load_pins [list $pin_name] -buffer_cell $::env(ECO_HOLD_CELL) \
    -location [list [expr {double($x) / $block_dbu}] [expr {double($y) / $block_dbu}]] \
    -buffer_name eco_hold -net_name eco_hold]
  incr count
  foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
    set other [$iterm getNet]
    if {$other != "NULL" && [lsearch -exact $touched [$other getName]] < 0} {
      lappend touched [$other getName]
    }
  }
}

# Delay cells in front of each port under its hold aim, beside the port's
# driver, one after the other
foreach entry $port_pins {
  lassign $entry port_name cells
  set bterm [$block findBTerm $port_name]
  for {set cell 0} {$cell < $cells} {incr cell} {
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      utl::error FLW 966 "ECO: port $port_name has no driving cell."
    }
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(ECO_HOLD_CELL) \
      -location [buffer_location $driver] -buffer_name eco_port_hold -net_name eco_port_hold]
    incr count
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
      set other [$iterm getNet]
      if {$other != "NULL" && [lsearch -exact $touched [$other getName]] < 0} {
        lappend touched [$other getName]
      }
    }
  }
}

# Delay cells in front of each register under its capture or shift hold aim,
# beside it, one after the other
foreach {entries prefix} [list $capture_pins eco_capture_hold $shift_pins eco_shift_hold] {
  foreach entry $entries {
    lassign $entry pin_name cells
    set box [[sta::sta_to_db_pin [get_pins $pin_name]] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $block_dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $block_dbu}]
    for {set cell 0} {$cell < $cells} {incr cell} {
      set buffer [insert_buffer -load_pins [list $pin_name] -buffer_cell $::env(ECO_HOLD_CELL) \
        -location [list $x $y] -buffer_name $prefix -net_name $prefix]
      incr count
      foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
        set other [$iterm getNet]
        if {$other != "NULL" && [lsearch -exact $touched [$other getName]] < 0} {
          lappend touched [$other getName]
        }
      }
    }
  }
}

utl::info FLW 974 "ECO: $count buffers inserted; [llength $touched] nets to route again."

# PLACEMENT OF THE NEW BUFFERS ALONE, ROUTING OF THE SPLIT NETS
place_and_route $before $touched $work

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# THE RESULT
extract $work/eco_after.spef
set left [slew_violators $limit slow]
set near [slew_violators $aim slow]
utl::info FLW 977 "ECO: after the change [llength $left] pins over $limit ps, [llength $near] above [format %.0f $aim] ps at SS."
if {[llength $left] > 0} {
  utl::error FLW 978 "ECO: [llength $left] pins are still over the slew limit: [lrange $left 0 4]"
}
set clock_left {}
foreach pin_name [slew_violators 1000 typical $clock_limit] {
  if {[regexp {/(CLK|clk)$} $pin_name] && [llength [get_pins -quiet $pin_name]] > 0} {
    lappend clock_left $pin_name
  }
}
utl::info FLW 986 "ECO: after the change [llength $clock_left] clock pins over $clock_limit ps at TT:\
  [lrange $clock_left 0 4]"
set_max_transition $limit [current_design]
set slack_after [sta::worst_slack_cmd max]
utl::info FLW 980 "ECO: after the change, worst setup slack [format %.1f $slack_after] ps at SS."
utl::info FLW 967 [format "ECO: after the change, ports of %s hold by %.1f ps or more at FF." \
  $::env(ECO_PORTS) [port_hold_worst $::env(ECO_PORTS)]]
set hold_after [sta::worst_slack_cmd min]
utl::info FLW 990 [format "ECO: after the change, worst hold slack %.1f ps." $hold_after]
if {$hold_after < 0} {
  report_checks -path_delay min -digits 1
  utl::error FLW 991 "ECO: hold is still missed after the change."
}
lassign [capture_hold_worst] capture_after capture_where
capture_mode 1
set capture_left {}
foreach entry [capture_misses 0] {
  set pin [get_pins -quiet [lindex $entry 2]]
  if {[llength $pin] > 0 && ![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend capture_left [lindex $entry 2]
  }
}
capture_mode 0
utl::info FLW 913 [format "ECO: after the change, capture hold %.1f ps at worst, at %s; %d top registers miss." \
  $capture_after $capture_where [llength $capture_left]]
if {[llength $capture_left] > 0} {
  utl::error FLW 916 "ECO: top registers still miss capture hold after the change: [lrange $capture_left 0 4]"
}
lassign [shift_hold_worst] shift_after shift_where
shift_mode 1
set shift_left [shift_misses 0]
shift_mode 0
utl::info FLW 920 [format "ECO: after the change, shift hold from the inputs %.1f ps at worst, at %s; %d registers miss." \
  $shift_after $shift_where [llength $shift_left]]
if {[llength $shift_left] > 0} {
  utl::error FLW 921 "ECO: registers still miss shift hold from the inputs after the change: [lrange $shift_left 0 4]"
}
if {$slack_after < $slack_before - 1.0 && $slack_after < 0} {
  report_checks -path_delay max -digits 1
  utl::error FLW 981 "ECO: the change costs setup slack."
}
write_db $::env(DB_OUT)
