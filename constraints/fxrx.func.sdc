# CLOCKS
create_clock -name clk_core -period 888.9 [get_ports clk_core]

# The dividers are clk_core registers in the generator. Each divided clock is
# created on the output of its clock mux, after the register, because a
# generated clock on the divider's own output stops the clock tree builder.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -divide_by 2 \
    [get_pins {u_clkgen.u_mux_div2.u_cell/Y}]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -divide_by 4 \
    [get_pins {u_clkgen.u_mux_div4.u_cell/Y}]

# clk_div4 is forwarded to the OAM processor on the output clk_oam, and the OAM
# port is timed against the clock at that pin.
create_generated_clock -name clk_oam -source [get_pins {u_clkgen.u_mux_div4.u_cell/Y}] \
    -divide_by 1 [get_ports clk_oam]

create_clock -name clk_ring -period 5000 [get_ports clk_ring]

set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
set_clock_uncertainty -setup 53.4 [get_clocks clk_div2]
set_clock_uncertainty -setup 106.7 [get_clocks {clk_div4 clk_oam}]
set_clock_uncertainty -setup 150 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode: the clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]

# The scan enable is low in functional operation. Shift paths are timed in the
# shift mode.
set_case_analysis 0 [get_ports scan_en]

# ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays take 10% each way. Its setup
# and hold times both grow by 10%, and the timer applies the early factor to
# hold checks, so both factors of the check derate are above 1.
set sram [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
set_timing_derate -early 1.10 -cell_check $sram
set_timing_derate -late 1.10 -cell_check $sram

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# ingress and egress on clk_core
set outside [at_mean_arrival clk_core]
set ingress [get_ports {ing*}]
set egress [get_ports {egr*}]
set_input_delay {*}$outside -max 400 $ingress
set_input_delay {*}$outside -min 0 $ingress
set_output_delay {*}$outside -max 445 $egress
set_output_delay {*}$outside -min 0 $egress

# scan_in reaches only scan inputs, which scan_en blocks, and takes the
# ingress budget.
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]

# Chain 0 starts on a clk_ring register of the register node, so its scan_in
# crosses from the clk_core budget into clk_ring. The ring crossing bound of
# one clk_core period counts from the clock edge without the tree and cannot
# hold a clk_core input budget that includes the tree's mean arrival. That
# scan input carries data only in shift mode, where it is timed on clk_scan,
# and in this mode scan_en keeps the scan input deselected. The path is
# bounded by one clk_ring period instead, and its hold check stays.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks clk_ring]

# In functional mode each chain ends on a register of the southern partition
# (chain 0 on a clk_div2 one), whose state nothing outside samples. scan_out
# keeps the egress figures, so that every port has a check.
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# OAM port against clk_oam at its pin
set_input_delay -clock clk_oam -max 1400 [get_ports oam_ready]
set_input_delay -clock clk_oam -min 0 [get_ports oam_ready]
set oam_out [get_ports {oam_valid oam_instance* oam_data*}]
set_output_delay -clock clk_oam -max 1400 $oam_out
set_output_delay -clock clk_oam -min 0 $oam_out

# register ring on clk_ring
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 2000 [get_ports ring_in*]
set_input_delay {*}$outside -min 0 [get_ports ring_in*]
set_output_delay {*}$outside -max 2000 [get_ports ring_out*]
set_output_delay {*}$outside -min 0 [get_ports ring_out*]

# RESETS
# The resets are asynchronous at their ports and reach only the reset
# synchronizers. The bound keeps the assertion within one clk_core cycle of
# every synchronizer, and removal is left to the synchronizers.
set resets [get_ports {rst_core_n rst_oam_n rst_ring_n}]
set_max_delay 888.9 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# RING CROSSINGS
# clk_ring is asynchronous to clk_core. Every crossing passes a synchronizer
# wrapper or is held by its handshake, so it is bounded by one clk_core period
# instead of being timed on the two clocks, and has no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

