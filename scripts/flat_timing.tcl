# Flat timing of the top with every partition copy in place, for one corner
# and one mode. The partition netlist is linked under each instance and gets
# its own extracted parasitics there.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP)

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach instance $::env(BLOCK_INSTANCES) {
  read_spef -path $instance $::env(BLOCK_SPEF)
}

# The port budgets count from the mean clock arrival at the registers, which
# the constraints read only once the trees are built
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SLACK BY CLOCK
set corner $::env(CORNER)
set mode $::env(MODE)
set report [open $::env(REPORT) a]
proc slack_summary {delay clock} {
  set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  if {[llength $paths] == 0} {
    set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -sort_by_slack \
      -group_path_count 1 -endpoint_path_count 1]
  }
  if {[llength $paths] == 0} {
    return [list none 0.0 0 - -]
  }
  set path [lindex $paths 0]
  foreach candidate $paths {
    if {[get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  set failing [expr {$total < 0.0 ? [llength $paths] : 0}]
  return [list [format %.2f [get_property $path slack]] [format %.2f $total] $failing \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach delay {max min} {
    lassign [slack_summary $delay $name] worst total failing start end
    puts $report [join [list slack $mode $corner $name $delay $worst $total $failing $start $end] "\t"]
  }
}

# Nets left without parasitics show names that the files did not match
# The worst slack of each data port group (PORT_GROUPS), from or to its
# ports, since the integration notes quote the port budgets flat
foreach group $::env(PORT_GROUPS) {
  set ports [get_ports -quiet $group]
  if {[llength $ports] == 0} {
    error "flat timing: no port matches $group"
  }
  set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay $side $ports -sort_by_slack \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      puts $report [join [list ports $mode $corner $group $delay none -] "\t"]
    } else {
      set pin [expr {$side eq "-from" ? [get_property $path startpoint] : [get_property $path endpoint]}]
      puts $report [join [list ports $mode $corner $group $delay \
        [format %.2f [get_property $path slack]] [get_full_name $pin]] "\t"]
    }
  }
}

report_parasitic_annotation
puts $report [join [list done $mode $corner] "\t"]
close $report
