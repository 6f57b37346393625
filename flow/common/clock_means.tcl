read_db $::env(DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# MEAN CLOCK ARRIVALS
# The mean arrival of each clock at its registers, which the mode's port
# budgets count from, and the register nearest that mean, whose early and late
# arrivals the budgets take. mean_clock_arrival and at_mean_arrival come with
# the constraints.
set channel [open $::env(REPORT) w]
foreach key {DESIGN STAGE MODE CORNER} {
  puts $channel "[string tolower $key] $::env($key)"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$mean == 0.0 || $at < 0} {
    continue
  }
  set pin [lindex $words $at+1]
  puts $channel [format "mean %s %.2f %.2f %.2f %s" $name $mean [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
close $channel
