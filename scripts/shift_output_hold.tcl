# Hold slack of the routed top's functional outputs in shift mode, with the
# constraints' 300 ps output hold allowance taken out again, so that the
# documents can say which outputs need it.

read_db $::env(DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

if {![info exists ::outside]} {
  utl::error FLW 970 "shift output hold: the constraints set no port reference (outside)."
}
set outputs [get_ports {egr* oam_valid oam_instance* oam_data* ring_out* clk_oam}]
set_output_delay {*}$::outside -min 0 $outputs

set report [open $::env(REPORT) a]
foreach group {egr* oam_valid oam_instance* oam_data* ring_out* clk_oam} {
  set worst ""
  set worst_port ""
  foreach port [get_ports $group] {
    foreach path [find_timing_paths -path_delay min -to $port] {
      set slack [expr {[get_property $path slack]}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_port [get_full_name $port]
      }
    }
  }
  if {$worst eq ""} {
    utl::error FLW 971 "shift output hold: no hold path to $group at $::env(CORNER)."
  }
  puts $report [format "%s\t%s\t%.1f\t%s" $::env(CORNER) $group $worst $worst_port]
}
close $report
