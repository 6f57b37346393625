# CLOCKS
# In shift mode the top's clock muxes put clk_scan on all three clock ports, so
# they carry one clock.
create_clock -name clk_scan -period 10000 [get_ports {clk_core clk_div2 clk_div4}]

set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# MODE
# Shift mode: scan_en selects the chain input of every scan flop. scan_mode
# reaches no logic here and is set as the top sets it.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ELECTRICAL
# Timing views are written without driving cells (FXRX_TIMING_VIEW), as in the
# functional mode.
if {![info exists ::env(FXRX_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]

# scan chains
# Chain i enters from a lockup latch at the top, which passes the bit while
# clk_scan is low, 5.07 to 5.13 ns after this level's mean arrival, and
# leaves either for the next latch or, from the southern partition, for the
# tester's scan_out, which the tester strobes 3 ns ahead of its next edge.
# The latch opens at the falling edge, 5 ns after the rising one, and this
# level's registers take clk_scan within 300 ps of the latch, so the bit
# cannot change earlier than 4 ns after this level's edge.
set_input_delay {*}$outside -max 5500 [get_ports scan_in*]
set_input_delay {*}$outside -min 4000 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports
# Every other port meets a top register or top port that also runs on clk_scan
# while shifting. They keep the scan ports' budgets so that no endpoint is left
# without a check.
set inputs [get_ports {ing_* oh_ready cfg_* ctl_slip phase_div2 rst_core_n rst_div2_n rst_div4_n}]
set outputs [get_ports {wrd_* oh_valid oh_instance* oh_data* sts_*}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
