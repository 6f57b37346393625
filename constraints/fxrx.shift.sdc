# CLOCKS
# In shift mode every clock mux selects clk_scan, so the one port clock reaches
# all registers through the muxes.
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# MODE
# Shift mode: scan_mode selects clk_scan at every clock mux and holds the reset
# synchronizers released, and scan_en selects the chain input of every scan flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds clk_core low while it shifts. Only the dividers and the
# divider reset synchronizers take clk_core ahead of the clock muxes, and their
# outputs are deselected there.
set_case_analysis 0 [get_ports clk_core]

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
set outside [at_mean_arrival clk_scan]

# scan chains
# The tester drives scan_in within 3 ns after its clk_scan edge and strobes
# scan_out in the last 3 ns before the next one.
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports
# The tester holds the functional inputs and masks the functional outputs while
# it shifts, on clk_scan. They keep the scan ports' budgets so that no endpoint
# is left without a check. clk_oam carries clk_scan in this mode and is timed
# as data.
set inputs [get_ports {ing* oam_ready ring_in*}]
set outputs [get_ports {egr* oam_valid oam_instance* oam_data* ring_out* clk_oam}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs

# The OAM and ring outputs leave registers on the divided and ring trees,
# which clk_scan reached up to 300 ps before the clk_core registers on the
# first routed layout. The tester masks these outputs while it shifts, so
# their hold bound allows that lead.
set_output_delay {*}$outside -min 300 $outputs

# FUNCTIONAL PATHS
# scan_en holds every scan flop on its scan input, so nothing that reaches a
# scan flop's data input from a register or an SRAM is captured while
# shifting. The SRAMs are on no chain: they may write while the chains shift,
# but their contents are no part of the scan state. Those hold checks are
# dropped, because in this mode the divided and ring trees run 100 to 300 ps
# ahead of the clk_core tree. The chains themselves, through scan
# inputs and lockup latches, keep their hold checks, and so do the paths from
# the ports, which the tester's budgets above bound. The scan shift check
# (make scan-shift-fxrx) proves from the netlist that every scan flop's SE pin
# follows the scan_en port through buffers and an even number of inverters,
# at both levels, and then shifts a pattern through every chain with scan_en
# held at 1 and compares it at scan_out.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set srams [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]
set launchers [concat [all_registers] $srams]
set_false_path -hold -from $launchers -to [get_pins -of_objects $scan_flops -filter "name == D"]
set_false_path -hold -from $launchers -to [get_pins -of_objects $srams -filter "direction == input && name != clk"]
