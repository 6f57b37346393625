# MODEL IN A WRAPPER
# The block's model is placed in a wrapper that connects its master clock, the
# forwarded clock and one input and one output timed against it.
set block $::env(CELL_NAME)
set master $::env(MASTER_CLOCK)
set forwarded $::env(FORWARDED_CLOCK)
set input $::env(FORWARDED_INPUT)
set output $::env(FORWARDED_OUTPUT)
set wrapper [file join $::env(WORK_DIR) ${block}_wrapper.v]
set channel [open $wrapper w]
puts $channel "module ${block}_wrapper ($master, $input, $output, $forwarded);"
puts $channel "  input $master, $input;"
puts $channel "  output $output;"
puts $channel "  inout $forwarded;"
puts $channel "  $block u_block (.$master\($master\), .$input\($input\), .$output\($output\), .$forwarded\($forwarded\));"
puts $channel "endmodule"
close $channel

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_liberty $::env(LIB)
read_verilog $wrapper
link_design ${block}_wrapper

# CLOCKS AND BUDGETS
# The chip sees the forwarded clock as a generated clock on the block's pin.
create_clock -name $master -period $::env(MASTER_PERIOD) [get_ports $master]
create_generated_clock -name $forwarded -source [get_ports $master] -divide_by $::env(DIVIDE_BY) \
  [get_pins u_block/$forwarded]
set_propagated_clock [all_clocks]
set budget $::env(FORWARDED_BUDGET)
set_input_delay -clock $forwarded -max $budget [get_ports $input]
set_input_delay -clock $forwarded -min 0 [get_ports $input]
set_output_delay -clock $forwarded -max $budget [get_ports $output]
set_output_delay -clock $forwarded -min 0 [get_ports $output]

# CHECKS
set channel [open $::env(REPORT) w]
set failures 0
foreach {check delay} {setup max hold min} {
  foreach {side port} [list from $input to $output] {
    set paths [find_timing_paths -$side [get_ports $port] -path_delay $delay]
    if {![llength $paths]} {
      puts $channel "FAIL no $check path $side $port"
      incr failures
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set clock [get_name [get_property [lindex $paths 0] endpoint_clock]]
    puts $channel [format "%s %s %s against %s: slack %.1f ps" $check $side $port $clock $slack]
    if {$clock ne $forwarded || $slack < 0} {
      puts $channel "FAIL $check $side $port"
      incr failures
    }
  }
}

# The pin's arrival is read once the paths are timed, since reading it first
# crashed the session.
set latency [get_property [get_pins u_block/$forwarded] arrival_max_rise]
puts $channel [format "%s latency from %s: %.1f ps" $forwarded $master $latency]
if {$latency <= 0} {
  puts $channel "FAIL $forwarded has no delay from $master"
  incr failures
}
close $channel
if {$failures} {
  error "$failures failures of the model's forwarded clock, see $::env(REPORT)"
}
