source $::env(FLOW_COMMON_DIR)/write_views.tcl

# FORWARDED CLOCKS
# The timing model relates the registers behind a forwarded clock to its
# master's port. The forwarded clock's own delay from that port is measured
# here the way the model measures its arcs, without derates and without the
# port's load, so that those arcs can be related to the output clock pin.
if {[info exists ::env(FORWARDED_CLOCKS)] && $::env(FORWARDED_CLOCKS) ne ""} {
  unset_timing_derate
  set channel [open $::env(FORWARDED_REPORT) w]
  foreach port $::env(FORWARDED_CLOCKS) {
    set_load 0 [get_ports $port]
    set clock [lindex [get_property [get_ports $port] clocks] 0]
    set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
    set figures [list $port [get_name $clock] $fall_edge]
    foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall \
      slew_max_rise slew_max_fall} {
      lappend figures [get_property [get_ports $port] $property]
    }
    puts $channel $figures
  }
  close $channel
}
