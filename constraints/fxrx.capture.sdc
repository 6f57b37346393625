# Capture cycles of the top under scan_mode, for the project's capture-hold
# check (make capture-hold), not for the flow or the sign-off, whose modes are
# func and shift. Times in ps, loads in fF.

# CLOCKS
# Under scan_mode every clock mux selects clk_scan, so the one port clock
# reaches all registers and SRAMs through the muxes. A capture cycle is one
# clk_scan pulse with scan_en low.
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# MODE
# scan_mode selects clk_scan at every clock mux and holds the reset
# synchronizers released; scan_en low selects every scan flop's functional
# input, so each register captures its functional next state.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds clk_core low under scan_mode. Only the dividers and the
# divider reset synchronizers take clk_core ahead of the clock muxes, and their
# outputs are deselected there.
set_case_analysis 0 [get_ports clk_core]

# ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# DERATES
# As in the func and shift constraints.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays take 10% each way, and its
# setup and hold times both grow by 10%.
set sram [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
set_timing_derate -early 1.10 -cell_check $sram
set_timing_derate -late 1.10 -cell_check $sram

# PORT BUDGETS
# The tester's budgets of the shift constraints: inputs change within 3 ns of
# the clk_scan edge, outputs are strobed in the last 3 ns before the next one.
# The check reads the paths between registers and SRAMs; the port paths keep
# these budgets so that no endpoint is left without a check.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]
set inputs [get_ports {scan_in* ing* oam_ready ring_in*}]
set outputs [get_ports {scan_out* egr* oam_valid oam_instance* oam_data* ring_out* clk_oam}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
