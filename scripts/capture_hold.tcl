# Hold of a capture cycle under scan_mode, flat, with every partition copy in
# place, for one corner: every endpoint whose hold slack is under HOLD_FLOOR
# (ps), with its startpoint and the cell behind the endpoint, then the worst
# hold and setup slack of the mode and a closing line that the judge requires.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)

read_spef $::env(TOP_SPEF)
foreach instance $::env(BLOCK_INSTANCES) {
  read_spef -path $instance $::env(BLOCK_SPEF)
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNER)
set floor $::env(HOLD_FLOOR)
set report [open $::env(REPORT) w]

proc pin_cell {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
    return port
  }
  set instances [get_cells -quiet -of_objects $pin]
  if {[llength $instances] == 0} {
    return port
  }
  return [get_property [lindex $instances 0] ref_name]
}

set paths [find_timing_paths -path_delay min -sort_by_slack -slack_max $floor \
  -group_path_count 1000000 -endpoint_path_count 1]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $report [join [list path $corner [format %.2f [get_property $path slack]] \
    [get_full_name $start] [get_full_name $end] [pin_cell $end]] "\t"]
}
foreach delay {min max} {
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$worst eq ""} {
    error "capture hold: no $delay path is timed"
  }
  puts $report [join [list worst $corner $delay [format %.2f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] "\t"]
}
# The worst hold path with its clock paths, into the session's log
report_checks -path_delay min -format full_clock_expanded -digits 1
puts $report [join [list done $corner [llength $paths]] "\t"]
close $report
