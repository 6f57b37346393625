# Worst setup and hold slack of the routed top by kind of endpoint, for one
# corner and mode: flip-flops, SRAM pins, latches, partition pins and output
# ports. The latch paths are listed with the time they borrow.
#
# Environment: DB, SPEF, LIB_FILES, SDC, CORNER, MODE, REPORT.

read_db $::env(DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "fakeram7_64x256"} {
    return sram
  }
  if {$master eq "fxrx_intf"} {
    return partition
  }
  if {[string match "DLL*" $master] || [string match "DHL*" $master]} {
    return latch
  }
  return register
}

set report [open $::env(REPORT) a]
foreach delay {max min} {
  set worst [dict create]
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  if {[llength $paths] == 0} {
    utl::error FLW 950 "endpoint slack: no $delay paths in $::env(MODE) at $::env(CORNER)."
  }
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set name [kind $endpoint]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name $endpoint]]
    }
  }
  foreach name {register sram latch partition port} {
    if {[dict exists $worst $name]} {
      lassign [dict get $worst $name] slack start end
      puts $report [join [list $::env(MODE) $::env(CORNER) [expr {$delay eq "max" ? "setup" : "hold"}] \
        $name [format %.1f $slack] $start $end] "\t"]
    }
  }
}

# Latch paths that borrow, with the borrowed time from the path report
set latches [get_cells -hierarchical -filter "ref_name =~ DLL*"]
if {[llength $latches] > 0} {
  with_output_to_variable text {
    report_checks -path_delay max -to [get_pins -of_objects $latches -filter "direction == input"] \
      -group_path_count 1000 -endpoint_path_count 1 -format end
  }
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line]} {
      puts $report [join [list $::env(MODE) $::env(CORNER) latch_end $line] "\t"]
    }
  }
  with_output_to_variable text {
    report_checks -path_delay max -to [get_pins -of_objects $latches -filter "direction == input"] \
      -group_path_count 1 -endpoint_path_count 1
  }
  foreach line [split $text \n] {
    if {[string match "*time borrowed*" $line] || [string match "Startpoint*" $line] \
          || [string match "Endpoint*" $line] || [string match "*slack*" $line]} {
      puts $report [join [list $::env(MODE) $::env(CORNER) latch_path [string trim $line]] "\t"]
    }
  }
}
close $report
