export DESIGN_NAME     = fxrx
export DESIGN_NICKNAME = fxrx
export PLATFORM        = asap7

# LIBRARIES
# LVT first, so that flops, clock buffers, taps and ties are LVT. The
# partitions and SRAMs come as views.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(FXRX_MACRO_LEFS)
export ADDITIONAL_LIBS = $(FXRX_MACRO_LIBS)

# Setup is repaired at SS and hold at SS and FF. The SRAM has a typical view
# only, which both corners take.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FXRX_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FXRX_FAST_MACRO_LIBS)

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(FXRX_NETLIST)
export SDC_FILE            = $(FXRX_FLOW_SDC)

# FLOORPLAN
# floorplan.py derives the outline, the macro slots and the pin spans from
# the partition and SRAM views. The outline is set before the floorplan is
# made; macros, keep-outs and pins follow right after it, so the pin placer
# of the stock flow is skipped. After the scan swap, the crossbar columns and
# the egress registers get their regions.
export FLOORPLAN_DATA     = $(FXRX_FLOORPLAN_DIR)/floorplan.tcl
export PRE_FLOORPLAN_TCL  = $(FXRX_FLOORPLAN_DIR)/outline.tcl
export FOOTPRINT_TCL      = $(FXRX_FLOW_DIR)/place.tcl
export POST_FLOORPLAN_TCL = $(FXRX_FLOW_DIR)/floorplan_post.tcl
export PDN_TCL            = $(FXRX_FLOW_DIR)/pdn.tcl

# Rows stop 1.08 um short of every macro. The pin channels keep rows of 14 um,
# which is what the tap cell rule needs.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# ROUTING LAYERS
# M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PRE_FINAL_REPORT_TCL  = $(FXRX_FLOW_DIR)/layer_rc.tcl

# PLACEMENT
# The pins are placed with the floorplan, so the flow skips its placement
# without pins. Port buffers the flow leaves out and the scan chains are
# added after the one global placement.
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(FXRX_FLOW_DIR)/global_place_post.tcl
export TNS_END_PERCENT       = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FXRX_FLOW_DIR)/repair_timing_pre.tcl

# CLOCK TREE
# The SRAM clock pins come off the net before the tree and get a tree of
# their own after it, the dividers move to the port's net, and delay buffers
# set the arrival order at the SRAMs and the partition pins (cts_post.tcl).
# Timing is repaired there too, once the constraints are read again and the
# port budgets count from the built tree. SLVT buffers keep clk_core's
# insertion to the partitions' registers within 595 ps.
export PRE_CTS_TCL            = $(FXRX_FLOW_DIR)/cts_pre.tcl
# Leaves of 30 registers at most: the crossbar's hold registers stand in
# columns, and leaves of 50 of them on BUFx16f reached 61 ps of clock slew at
# TT once routed (runs/fxrx/13).
export CTS_ARGS               = -max_skew 20 -no_tree_balance -sink_clustering_size 30 \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
  BUFx16f_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FXRX_FLOW_DIR)/cts_post.tcl
export FXRX_CTS_SDC           = $(FXRX_FLOW_SDC)
# At SS the partitions' word registers take clk_div2 40 to 55 ps after the
# SRAMs take clk_core, and their beat registers take clk_core 20 to 30 ps
# after that. The steps are set on placement estimates, on which global
# routing was seen to shorten the beat step by 8 to 10 ps, so it is aimed
# high here. Register leaves and clock gates more than 6 ps ahead of the
# SRAMs or the registers' mean are delayed, and again on global-route
# parasitics against the registers' mean alone: with 20 ps, the top's
# earliest registers led the partitions' latest by 107 ps at SS
# (runs/checks/10).
export FXRX_WORD_STEP         = 45
export FXRX_BEAT_STEP         = 28
export FXRX_STEP_TOLERANCE    = 3
export FXRX_LEAF_WINDOW       = 6
# Under scan_mode the divided muxes' scan inputs trail the clk_core mux's by
# the dividers' functional lead at FF less this margin (cts_post.tcl): the
# partitions' clk_core to clk_div2 paths hold by a few ps at FF in func, their
# worst clk_div4 to clk_core path by about 37.
export FXRX_SCAN_DIVIDED_EARLY = 10
# On global-route parasitics both steps are set again (global_route_post.tcl),
# aimed so that they land in their windows once extracted. Under the grid of
# release 1.0, extraction put the SRAMs 63 to 70 ps earlier than the
# global-route estimate, the partitions' word registers 22 ps earlier and
# their beat registers 34 ps earlier, and the word step was aimed at 12 ps.
# Under the denser M7 and M8 of release 1.1 it put the SRAMs 36 ps earlier
# and the words 24 ps earlier, so the word step grew by 12.5 ps alone (7.1 ps
# in a trial of 9f99b03). The divided clocks' chains keep their last buffer
# there (global_route_post.tcl). The aim of 20 ps is one that this buffer
# meets at global route, so that no chain gains a second; extracted, after
# the route hook's swaps, the words came 42.3 to 45.8 ps after the SRAMs
# (record fxrx/25). At an aim of 32 ps every chain gained a second buffer
# and the words came 60.1 to 65.2 ps after the SRAMs (trial build of
# 7b4033a). After detailed routing, each step is set on extracted
# wires by threshold flavour swaps of the delay buffers (route_post.tcl), to
# an aim in the lower part of its window, since the partitions' clk_core
# registers are the last clk_core sinks of all and set the insertion delay.
# The beat step is held to 21 to 25 ps there: at 24 +/- 3 ps, u_intf3's beats
# came 27.0 ps after its words and its latest register 591.0 ps after the
# clk_core port at SS (limit 595).
export FXRX_ROUTED_WORD_STEP = 20
export FXRX_ROUTED_BEAT_STEP = 34
export FXRX_WORD_AIM         = 45
export FXRX_BEAT_AIM         = 23
export FXRX_ROUTED_TOLERANCE = 2
export FXRX_CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L \
  BUFx4_ASAP7_75t_SL
# Hold is repaired with 10 ps in hand; 5 ps left a scan hop 4 ps short once
# extracted.
export HOLD_SLACK_MARGIN      = 10
# The routed top missed the 320 ps slew limit by 13 ps on two partition output
# nets (runs/fxrx/10): repair keeps slews 10% under the limit
export SLEW_MARGIN            = 10

# ROUTING
# The router's design repair on global-route parasitics made no progress in
# eight minutes on this top, so the stage routes without it, and
# global_route_post.tcl sets the arrival steps again and repairs setup and
# hold on those parasitics alone.
export SKIP_INCREMENTAL_REPAIR      = 1
export POST_GLOBAL_ROUTE_TCL        = $(FXRX_FLOW_DIR)/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# On extracted wires the steps are set once more, by threshold flavour swaps
# of the clock delay buffers (route_post.tcl).
export POST_DETAIL_ROUTE_TCL        = $(FXRX_FLOW_DIR)/route_post.tcl
export GDS_ALLOW_EMPTY              = fakeram.*
export ADDITIONAL_GDS               = $(FXRX_INTF_GDS)

export SKIP_REPORT_METRICS = 1
