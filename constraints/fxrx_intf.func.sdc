# CLOCKS
# The dividers sit in the top's clock generator, so this level sees three clock
# ports with no path between them. They are created as clocks whose rising
# edges fall together at time 0, which is the phase that the top's dividers
# give, and they are timed together. Generated clocks are not used, because
# clk_div2 and clk_div4 have no path from clk_core inside the partition.
create_clock -name clk_core -period 888.9 -waveform {0 444.45} [get_ports clk_core]
create_clock -name clk_div2 -period 1777.8 -waveform {0 888.9} [get_ports clk_div2]
create_clock -name clk_div4 -period 3555.6 -waveform {0 1777.8} [get_ports clk_div4]

set_clock_uncertainty -setup 26.7 [get_clocks clk_core]
set_clock_uncertainty -setup 53.4 [get_clocks clk_div2]
set_clock_uncertainty -setup 106.7 [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [all_clocks]

# The top's trees to the partition's clock pins part after the clock
# generator, clk_core through the delay line and the divided clocks through
# the dividers, so each crossing between them here carries the derates of two
# separate trees. At the pins of the routed top the capturing clock's late
# arrival leads the launching clock's early arrival by up to 22 ps from
# clk_core to a divided clock and 40 ps the other way at FF, where hold binds
# (46 and 62 ps at SS, where every crossing here holds by more than 100 ps).
# Their hold checks carry that, the 10 ps of the clock, and 8 ps for the
# difference between this level's timing and the flat hierarchy's. The
# timing views are written without it, since the top times its own trees.
if {![info exists ::env(FXRX_TIMING_VIEW)]} {
    foreach {launch capture hold} {
        clk_core clk_div2 40
        clk_core clk_div4 40
        clk_div2 clk_core 58
        clk_div4 clk_core 58
        clk_div2 clk_div4 40
        clk_div4 clk_div2 40
    } {
        set_clock_uncertainty -hold $hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

# MODE
# Functional mode, as the top's scan_mode gives it. The port is kept for the
# top's wiring and reaches no logic here.
set_case_analysis 0 [get_ports scan_mode]

# The scan enable is low in functional operation. Shift paths are timed in the
# shift mode.
set_case_analysis 0 [get_ports scan_en]

# ELECTRICAL
# The partition's timing views are written with FXRX_TIMING_VIEW set, without
# driving cells, because the view would otherwise count the clock port's driver
# into every arc.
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
set core [at_mean_arrival clk_core]
set div2 [at_mean_arrival clk_div2]
set div4 [at_mean_arrival clk_div4]

# ingress on clk_core
# The top's 400 ps input budget plus 40 ps for the top's port buffer and the
# 16 um port strip in front of this west edge.
# For hold, the top's own registers are clocked up to 85 ps before this
# partition's, and the port buffer delays the data by at least 15 ps, so ingress
# data may change 70 ps ahead of the partition's clock edge.
set ingress [get_ports {ing_data* ing_valid ing_fec_lock ing_fec_err}]
set_input_delay {*}$core -max 440 $ingress
set_input_delay {*}$core -min -70 $ingress

# word to the SRAMs, launched on clk_div2, written on the next clk_core edge
# The word lands on an SRAM wd_in at the top one clk_core cycle after its
# clk_div2 launch, so it is budgeted against clk_core. 330 ps go to the top:
# the SRAMs are clocked up to 85 ps before this partition's clk_core mean,
# the SRAM setup is 55 ps with its derate, and up to 240 um of buffered wire
# to SRAM column 3 plus the hold buffer take 190 ps. The SRAM's hold is met by
# that buffer and the earlier SRAM clock, so the word need only hold to the
# clk_core edge.
set word [get_ports {wrd_data* wrd_valid* wrd_sof*}]
set_output_delay {*}$core -max 330 $word
set_output_delay {*}$core -min 0 $word

# overhead port on clk_div4
# Registered on both sides, with up to 450 um of wire to the OAM arbiter at the
# south edge, so each side gets half of the clk_div4 period.
set_output_delay {*}$div4 -max 1780 [get_ports {oh_valid oh_instance* oh_data*}]
set_output_delay {*}$div4 -min 0 [get_ports {oh_valid oh_instance* oh_data*}]
set_input_delay {*}$div4 -max 1780 [get_ports oh_ready]
set_input_delay {*}$div4 -min 0 [get_ports oh_ready]

# control and status on clk_core
# These meet the register node and the clock generator near the north middle
# and the deskew controller in the east column, up to 400 um of buffered wire
# away. 450 ps cover the top register's clock-to-output or setup and that wire.
set control [get_ports {cfg_* ctl_slip phase_div2 rst_core_n}]
set_input_delay {*}$core -max 450 $control
set_input_delay {*}$core -min 0 $control
set_output_delay {*}$core -max 450 [get_ports sts_*]
set_output_delay {*}$core -min 0 [get_ports sts_*]

# synchronized resets of the divided domains, retimed inside
set_input_delay {*}$div2 -max 450 [get_ports rst_div2_n]
set_input_delay {*}$div2 -min 0 [get_ports rst_div2_n]
set_input_delay {*}$div4 -max 450 [get_ports rst_div4_n]
set_input_delay {*}$div4 -min 0 [get_ports rst_div4_n]

# scan inputs
# In functional mode scan_en is low, so scan_in reaches only the first scan
# flop's test input. The top's lockup latch in front of it opens half a
# clk_core period (444 ps) after its edge and reaches this pin 454 to 461 ps
# after this level's mean arrival. The latch's clock leads this level's
# registers by about 70 ps at SS, so the bit cannot change earlier than
# 300 ps after this level's edge.
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 300 [get_ports scan_in*]

# scan outputs
# In functional mode each chain ends on a clk_core register, and scan_out is
# timed like a status output.
set_output_delay {*}$core -max 450 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# BEAT A INTO THE WORD
# Beat A (first_*) loads only at clk_core edges between clk_div2 edges, and
# its clock gate is closed at every clk_div2 edge (assertion
# beat_a_still_at_word_edge in fxrx_gearbox), so the word register's hold
# check lies against the clk_core edge after the word edge. While this
# level's clk_core reset is asserted the gate opens at every edge, but beat
# A's valid and start are held low then, and the top, whose reset leads this
# level's by one cycle, writes no word.
set_multicycle_path 1 -hold -start \
    -from [get_cells {u_gearbox.first_data* u_gearbox.first_valid* u_gearbox.first_start*}] \
    -to [get_cells {u_gearbox.wrd_data* u_gearbox.wrd_valid* u_gearbox.wrd_sof*}]
