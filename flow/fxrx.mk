include flow/common/asap7.mk

BUILD ?= build
NUM_CORES ?= 8
PYTHON ?= python3

FXRX_DIR := $(abspath $(BUILD))/fxrx
FXRX_FLOW_DIR := $(abspath flow/fxrx)
FLOW_COMMON_DIR := $(abspath flow/common)
FXRX_FILE_LIST ?= flow/fxrx/rtl.f
FXRX_SOURCES = $(shell sed -e 's/[\#].*//' -e '/^\/\//d' $(FXRX_FILE_LIST))
FXRX_SDC ?= constraints/fxrx.func.sdc
FXRX_SHIFT_SDC ?= constraints/fxrx.shift.sdc
FXRX_SCAN_CHAINS := 8
# Reset synchronizers and the generator's registers on clk_core at the port
# (dividers, divided_held, restart_count) stay plain flops, outside the chains:
# the tester holds clk_core low while it shifts, so they could not shift.
FXRX_SCAN_EXCLUDE ?= u_sync_* u_clkgen.u_sync_* u_clkgen.divide* u_clkgen.restart_count*
FXRX_SLVT_LIMIT := 35

# MACRO VIEWS
# The partition's views come from its own flow. FXRX_INTF_LEF can point at
# another abstract of the same block while that flow has not yet written one.
INTF_VIEWS ?= $(abspath $(BUILD))/fxrx_intf/views
FXRX_INTF_LEF ?= $(INTF_VIEWS)/fxrx_intf.lef
FXRX_INTF_LIB ?= $(wildcard $(INTF_VIEWS)/fxrx_intf_SS.lib)
FXRX_INTF_FAST_LIB ?= $(wildcard $(INTF_VIEWS)/fxrx_intf_FF.lib)
# The partition's register latency by group, from its own clock report on
# the database that the views were written from
FXRX_INTF_CLOCK_REPORT ?= $(abspath $(BUILD))/fxrx_intf/reports/6_final_clocks.rpt
FXRX_INTF_GDS ?= $(abspath $(BUILD))/fxrx_intf/signoff/final.gds
FXRX_SRAM_LEF := $(ASAP7_DIR)/lef/fakeram7_64x256.lef
FXRX_SRAM_LIB := $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib
FXRX_MACRO_LEFS = $(FXRX_SRAM_LEF) $(FXRX_INTF_LEF)
FXRX_MACRO_LIBS = $(FXRX_SRAM_LIB) $(FXRX_INTF_LIB)
FXRX_FAST_MACRO_LIBS = $(FXRX_SRAM_LIB) $(FXRX_INTF_FAST_LIB)

STAMP = $(PYTHON) flow/common/stamp.py
FXRX_STAMPS := $(FXRX_DIR)/stamps
FXRX_NETLIST := $(FXRX_DIR)/synth/synth.v
FXRX_FLOORPLAN_DIR := $(FXRX_DIR)/floorplan

FXRX_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(FXRX_FLOW_DIR)/config.mk \
  WORK_HOME=$(FXRX_DIR) RESULTS_DIR=$(FXRX_DIR) LOG_DIR=$(FXRX_DIR)/logs \
  REPORTS_DIR=$(FXRX_DIR)/reports OBJECTS_DIR=$(FXRX_DIR)/objects \
  FXRX_NETLIST=$(FXRX_NETLIST) FXRX_FLOW_SDC=$(abspath $(FXRX_SDC)) \
  FXRX_FLOW_DIR=$(FXRX_FLOW_DIR) FXRX_FLOORPLAN_DIR=$(FXRX_FLOORPLAN_DIR) \
  FXRX_MACRO_LEFS='$(FXRX_MACRO_LEFS)' FXRX_MACRO_LIBS='$(FXRX_MACRO_LIBS)' \
  FXRX_FAST_MACRO_LIBS='$(FXRX_FAST_MACRO_LIBS)' FXRX_INTF_CLOCK_REPORT=$(FXRX_INTF_CLOCK_REPORT) \
  FXRX_INTF_GDS=$(FXRX_INTF_GDS) \
  FLOW_COMMON_DIR=$(FLOW_COMMON_DIR) \
  SCAN_CHAINS=$(FXRX_SCAN_CHAINS) SCAN_EXCLUDE='$(FXRX_SCAN_EXCLUDE)' \
  DONT_USE_CELLS='$(ASAP7_LAYOUT_DONT_USE)'

# $(call fxrx_save,STAGE): the stage's database as DEF, and the SLVT share of
# its netlist, in which the macros are not counted
fxrx_save = DB=$(FXRX_DIR)/$(1).odb DEF=$(FXRX_DIR)/$(1).def \
  $(call pnr_script,$(FLOW_COMMON_DIR)/save_def.tcl,$(FXRX_DIR)/logs/$(1)_def.log) && \
  DB=$(FXRX_DIR)/$(1).odb NETLIST=$(FXRX_DIR)/$(1).v \
  $(call pnr_script,$(FLOW_COMMON_DIR)/write_netlist.tcl,$(FXRX_DIR)/logs/$(1)_netlist.log) && \
  $(PYTHON) flow/common/vt_share.py --verilog $(FXRX_DIR)/$(1).v --limit $(FXRX_SLVT_LIMIT) \
    --report $(FXRX_DIR)/reports/$(1)_vt.txt

.PHONY: fxrx-synth fxrx-floorplan fxrx-gplace fxrx-place fxrx-groute fxrx-early FORCE
FORCE:

fxrx-synth: $(FXRX_NETLIST)
fxrx-floorplan: $(FXRX_DIR)/2_floorplan.def
fxrx-gplace: $(FXRX_DIR)/3_3_place_gp.def
fxrx-place: $(FXRX_DIR)/3_place.def

# SYNTHESIS
# The partitions stay black boxes and the SRAMs come from their Liberty view.
# The netlist must hold all four partitions and all sixteen SRAMs.
$(FXRX_STAMPS)/synth: FORCE
	@$(STAMP) $@ --files $(FXRX_FILE_LIST) $(FXRX_SOURCES) $(FXRX_SDC) tools/synth.tcl \
	  --text "$(ASAP7_SS_LIBS) $(FXRX_SRAM_LIB)" "$(ASAP7_SYNTH_DONT_USE)" "$(NUM_CORES)"

$(FXRX_NETLIST): export SYNTH_BLACKBOXES = fxrx_intf
$(FXRX_NETLIST): $(FXRX_STAMPS)/synth
	$(call synthesize,fxrx,$(FXRX_FILE_LIST),$(FXRX_SDC),$(FXRX_DIR)/synth,\
	  $(ASAP7_SS_LIBS) $(FXRX_SRAM_LIB),$(ASAP7_LEFS),$(ASAP7_SYNTH_DONT_USE),$(ASAP7_TIE_HIGH),$(ASAP7_TIE_LOW))
	@test $$(grep -c '^ *fxrx_intf ' $@) -eq 4 || { echo "synthesis: the netlist does not hold four fxrx_intf black boxes"; exit 1; }
	@test $$(grep -c '^ *fakeram7_64x256 ' $@) -eq 16 || { echo "synthesis: the netlist does not hold sixteen SRAMs"; exit 1; }
	$(PYTHON) flow/common/vt_share.py --verilog $@ --limit $(FXRX_SLVT_LIMIT) \
	  --report $(FXRX_DIR)/synth/vt_share.txt

# FLOORPLAN
$(FXRX_FLOORPLAN_DIR)/floorplan.tcl: flow/fxrx/floorplan.py $(FXRX_INTF_LEF) $(FXRX_SRAM_LEF)
	$(PYTHON) flow/fxrx/floorplan.py --partition-lef $(FXRX_INTF_LEF) --sram-lef $(FXRX_SRAM_LEF) \
	  --out $(FXRX_FLOORPLAN_DIR)

$(FXRX_STAMPS)/floorplan: FORCE | $(FXRX_NETLIST)
	@$(STAMP) $@ --files $(FXRX_NETLIST) $(FXRX_SDC) $(FXRX_INTF_LEF) flow/fxrx/config.mk \
	  flow/fxrx/floorplan.py flow/fxrx/place.tcl flow/fxrx/pdn.tcl flow/fxrx/scan_swap.tcl \
	  flow/fxrx/floorplan_post.tcl flow/fxrx/crossbar_region.tcl \
	  flow/fxrx/layer_rc.tcl flow/common/scan.tcl \
	  --text "$(FXRX_SCAN_EXCLUDE)" "$(ASAP7_LAYOUT_DONT_USE)" "$(FXRX_MACRO_LIBS)"

$(FXRX_DIR)/2_floorplan.def: $(FXRX_STAMPS)/floorplan $(FXRX_FLOORPLAN_DIR)/floorplan.tcl
	mkdir -p $(FXRX_DIR)/logs $(FXRX_DIR)/reports
	cp $(FXRX_NETLIST) $(FXRX_DIR)/1_2_yosys.v
	cp $(FXRX_SDC) $(FXRX_DIR)/1_2_yosys.sdc
	$(FXRX_FLOW) do-1_synth do-floorplan
	$(call fxrx_save,2_floorplan)

# GLOBAL PLACEMENT
# The pins were placed with the floorplan. Port buffers and the chains are
# added after global placement, the chains by location.
$(FXRX_STAMPS)/gplace: FORCE | $(FXRX_DIR)/2_floorplan.def
	@$(STAMP) $@ --files $(FXRX_DIR)/2_floorplan.odb flow/fxrx/config.mk \
	  flow/fxrx/global_place_post.tcl flow/fxrx/port_buffers.tcl flow/fxrx/scan_stitch.tcl \
	  flow/common/scan.tcl $(FXRX_INTF_LIB) $(FXRX_INTF_FAST_LIB) --text "$(FXRX_SCAN_CHAINS)"

$(FXRX_DIR)/3_3_place_gp.def: $(FXRX_STAMPS)/gplace
	$(FXRX_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call fxrx_save,3_3_place_gp)

# DETAILED PLACEMENT AND TIMING REPAIR
$(FXRX_STAMPS)/place: FORCE | $(FXRX_DIR)/3_3_place_gp.def
	@$(STAMP) $@ --files $(FXRX_DIR)/3_3_place_gp.odb flow/fxrx/config.mk flow/fxrx/report_timing.tcl \
	  flow/fxrx/repair_timing_pre.tcl $(FXRX_INTF_LIB) $(FXRX_INTF_FAST_LIB)

$(FXRX_DIR)/3_place.def: $(FXRX_STAMPS)/place
	$(FXRX_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(FXRX_DIR)/3_6_place_repair_timing.odb $(FXRX_DIR)/3_place.odb
	$(call fxrx_save,3_place)
	DB=$(FXRX_DIR)/3_place.odb SDC=$(FXRX_DIR)/3_place.sdc REPORT=$(FXRX_DIR)/reports/3_place_timing.rpt \
	  LIB_FILES="$(ASAP7_SS_LIBS) $(FXRX_MACRO_LIBS)" RC_SCRIPT=$(ASAP7_DIR)/setRC.tcl \
	  $(call pnr_script,flow/fxrx/report_timing.tcl,$(FXRX_DIR)/logs/3_place_timing.log)
	head -6 $(FXRX_DIR)/reports/3_place_timing.rpt

# GLOBAL ROUTE CHECK
# Congestion of the placed top, by area of the floorplan: the SRAM columns,
# their pin channels with the crossbar, and the east column.
fxrx-groute: $(FXRX_DIR)/reports/3_groute_congestion.txt

$(FXRX_DIR)/reports/3_groute_congestion.txt: $(FXRX_DIR)/3_place.def flow/fxrx/global_route.tcl flow/fxrx/congestion.py
	DB=$(FXRX_DIR)/3_place.odb SDC=$(FXRX_DIR)/3_place.sdc OUT_DB=$(FXRX_DIR)/3_groute.odb \
	  CONGESTION=$(FXRX_DIR)/reports/3_groute_congestion.rpt \
	  LIB_FILES="$(ASAP7_SS_LIBS) $(FXRX_MACRO_LIBS)" RC_SCRIPT=$(ASAP7_DIR)/setRC.tcl \
	  $(call pnr_script,flow/fxrx/global_route.tcl,$(FXRX_DIR)/logs/3_groute.log)
	grep -A12 "Final congestion report" $(FXRX_DIR)/logs/3_groute.log
	$(PYTHON) flow/fxrx/congestion.py --report $(FXRX_DIR)/reports/3_groute_congestion.rpt \
	  --floorplan $(FXRX_FLOORPLAN_DIR)/floorplan.tcl | tee $@

# EARLY SIGN-OFF
# Constraints of both modes and the tap rule, on the placed top with the
# partition's placed views.
fxrx-early: $(FXRX_DIR)/3_place.def
	signoff run signoff/fxrx.toml -j $(NUM_CORES) --early $(FXRX_DIR)/3_place.def --out $(FXRX_DIR)/early

# FLOORPLAN CHECK
# The placed top against its floorplan targets: outline, partition column and
# channels, SRAM orientation and pin channels, port edges and layers.
.PHONY: fxrx-check-floorplan
fxrx-check-floorplan: $(FXRX_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --top --def $(FXRX_DIR)/3_place.def \
	  --config flow/fxrx/config.mk --lef $(FXRX_MACRO_LEFS)

# PICTURE
# The router draws no pictures, so OpenROAD draws the placed top from its DEF.
OPENROAD ?= openroad
.PHONY: fxrx-picture
fxrx-picture: $(FXRX_DIR)/reports/3_place.png

$(FXRX_DIR)/reports/3_place.png: $(FXRX_DIR)/3_place.def flow/fxrx/picture.tcl flow/fxrx/picture.py
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(ASAP7_LEFS) $(FXRX_MACRO_LEFS)" DEF=$(FXRX_DIR)/3_place.def \
	  IMAGE=$(FXRX_DIR)/reports/3_place_fine.ppm RESOLUTION=0.1 \
	  $(OPENROAD) -exit flow/fxrx/picture.tcl > $(FXRX_DIR)/logs/3_place_picture.log 2>&1 \
	  || { tail -20 $(FXRX_DIR)/logs/3_place_picture.log; exit 1; }
	$(PYTHON) flow/fxrx/picture.py --ppm $(FXRX_DIR)/reports/3_place_fine.ppm --png $@
	rm -f $(FXRX_DIR)/reports/3_place_fine.ppm

# CLOCK TREE
.PHONY: fxrx-cts fxrx-grt fxrx-route fxrx-final fxrx-signoff-files fxrx-clock-report fxrx-image
fxrx-cts: $(FXRX_DIR)/4_cts.def
fxrx-grt: $(FXRX_DIR)/5_1_grt.def
fxrx-route: $(FXRX_DIR)/5_route.def
fxrx-final: $(FXRX_DIR)/6_final.def

$(FXRX_STAMPS)/cts: FORCE | $(FXRX_DIR)/3_place.def
	@$(STAMP) $@ --files $(FXRX_DIR)/3_place.odb $(FXRX_DIR)/3_place.sdc $(FXRX_SDC) flow/fxrx/config.mk \
	  flow/fxrx/cts_pre.tcl flow/fxrx/cts_post.tcl flow/fxrx/flat_margin.tcl flow/fxrx/clock_arrivals.tcl \
	  $(FXRX_INTF_CLOCK_REPORT) \
	  --text "$(FXRX_FAST_MACRO_LIBS)"

$(FXRX_DIR)/4_cts.def: $(FXRX_STAMPS)/cts
	$(FXRX_FLOW) do-cts
	$(call fxrx_save,4_cts)
	@grep -E "FLW-(098[3-6]|0995)" $(FXRX_DIR)/logs/4_1_cts.log | tail -40

# GLOBAL ROUTE
# Congestion and timing are judged here, before the detailed route.
$(FXRX_STAMPS)/grt: FORCE | $(FXRX_DIR)/4_cts.def
	@$(STAMP) $@ --files $(FXRX_DIR)/4_cts.odb $(FXRX_DIR)/4_cts.sdc flow/fxrx/config.mk \
	  flow/fxrx/global_route_post.tcl flow/fxrx/flat_margin.tcl flow/fxrx/clock_arrivals.tcl \
	  $(FXRX_INTF_CLOCK_REPORT)

$(FXRX_DIR)/5_1_grt.def: $(FXRX_STAMPS)/grt
	$(FXRX_FLOW) do-5_1_grt
	$(call fxrx_save,5_1_grt)
	@grep -E "^(Total|M[0-9]) " $(FXRX_DIR)/logs/5_1_grt.log | tail -8

# DETAILED ROUTE, FILL AND FINISH
$(FXRX_STAMPS)/route: FORCE | $(FXRX_DIR)/5_1_grt.def
	@$(STAMP) $@ --files $(FXRX_DIR)/5_1_grt.odb $(FXRX_DIR)/5_1_grt.sdc flow/fxrx/config.mk \
	  flow/fxrx/route_post.tcl flow/fxrx/clock_arrivals.tcl

# The router's database is kept as 5_3_routed.odb, and the ECO stage below
# writes 5_route.odb from it.
$(FXRX_DIR)/5_3_routed.odb: $(FXRX_STAMPS)/route
	$(FXRX_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mv $(FXRX_DIR)/5_route.odb $@

# ECO STAGE
# Slew on the routed database, from its own extraction: one buffer beside the
# driver of each net within 10% of the 320 ps limit at SS; registers' clock
# pins within 5% of the 60 ps clock slew limit at TT are reported
# (flow/fxrx/eco.tcl).
FXRX_INTF_TT_LIB ?= $(wildcard $(INTF_VIEWS)/fxrx_intf_TT.lib)
FXRX_ECO_FILL_CELLS := $(foreach vt,$(ASAP7_VTS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 \
  DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(patsubst %VT,%,$(vt))))

# Egress ports are held by 55 ps at FF in the top's own timing, for flat
# timing, which counts their budget from a reference about 45 ps later; one
# BUFx2 at RVT adds 14 ps or more there (eco.tcl). Registers of a capture
# cycle under scan_mode are held by 10 ps, with the capture constraints' 10 ps
# of hold uncertainty, and registers behind the functional inputs by 5 ps in
# shift mode (eco.tcl). A partition whose beats come less than 20 ps after
# its words on extracted wires gets BUFx2 cells at RVT in front of its
# clk_core pin, one for each 35 ps lacking (one such cell moved a partition's
# step by 33 to 35 ps at SS, trial ECO on the layout of c967335), for a step
# of 25 +/- 2 ps at SS after flavour swaps, inside the specification's 20 to
# 30 ps and above the route hook's aim of 23, for hold at FF (eco.tcl).
FXRX_ECO_SETTINGS := SLEW_LIMIT_PS=320 ECO_SLEW_MARGIN=10 ECO_BUFFER=BUFx4f_ASAP7_75t_L \
  CLOCK_SLEW_LIMIT_PS=60 ECO_CLOCK_MARGIN=5 \
  ECO_HOLD_MARGIN=4 ECO_HOLD_SETUP_ROOM=40 ECO_HOLD_CELL=BUFx2_ASAP7_75t_R \
  ECO_PORTS='egr*' ECO_PORT_HOLD_PS=55 ECO_PORT_CELL_PS=14 ECO_PORT_CELL_SETUP_PS=30 \
  ECO_CAPTURE_HOLD_PS=10 ECO_CAPTURE_UNCERTAINTY=10 \
  ECO_SHIFT_INPUTS='ing* oam_ready ring_in*' ECO_SHIFT_HOLD_PS=5 \
  ECO_BEAT_MIN=20 ECO_BEAT_MAX=30 ECO_BEAT_AIM=25 ECO_BEAT_TOLERANCE=2 ECO_BEAT_FF_MIN=24 \
  ECO_BEAT_CELL=BUFx2_ASAP7_75t_R ECO_BEAT_CELL_PS=35

$(FXRX_STAMPS)/eco: FORCE | $(FXRX_DIR)/5_3_routed.odb
	@$(STAMP) $@ --files $(FXRX_DIR)/5_3_routed.odb $(FXRX_SDC) flow/fxrx/eco.tcl \
	  flow/fxrx/clock_arrivals.tcl $(FXRX_INTF_CLOCK_REPORT) $(FXRX_INTF_LIB) \
	  $(FXRX_INTF_TT_LIB) $(FXRX_INTF_FAST_LIB) --text "$(ASAP7_SS_LIBS) $(ASAP7_TT_LIBS)" "$(FXRX_ECO_FILL_CELLS)" "$(NUM_CORES)" \
	  "$(FXRX_ECO_SETTINGS)"

$(FXRX_DIR)/5_route.def: $(FXRX_STAMPS)/eco
	mkdir -p $(FXRX_DIR)/eco
	DB_IN=$(FXRX_DIR)/5_3_routed.odb DB_OUT=$(FXRX_DIR)/5_route.odb WORK_DIR=$(FXRX_DIR)/eco \
	  SDC=$(abspath $(FXRX_SDC)) LIB_FILES="$(ASAP7_SS_LIBS) $(FXRX_MACRO_LIBS)" \
	  TYPICAL_LIB_FILES="$(ASAP7_TT_LIBS) $(FXRX_SRAM_LIB) $(FXRX_INTF_TT_LIB)" \
	  FAST_LIB_FILES="$(ASAP7_FF_LIBS) $(FXRX_FAST_MACRO_LIBS)" \
	  RC_SCRIPT=$(ASAP7_DIR)/setRC.tcl RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules \
	  $(FXRX_ECO_SETTINGS) \
	  FILL_CELLS="$(FXRX_ECO_FILL_CELLS)" MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 \
	  MAX_ROUTING_LAYER=M7 ROUTING_ADJUSTMENT=0.25 NUM_CORES=$(NUM_CORES) \
	  FXRX_FLOW_DIR=$(FXRX_FLOW_DIR) FXRX_INTF_CLOCK_REPORT=$(FXRX_INTF_CLOCK_REPORT) \
	  $(call pnr_script,flow/fxrx/eco.tcl,$(FXRX_DIR)/logs/5_4_eco.log)
	@grep -E "FLW-09(65|67|71|74|77|79|80|82|86|87|90|92|1[2-9]|2[0-6])" $(FXRX_DIR)/logs/5_4_eco.log
	$(call fxrx_save,5_route)

$(FXRX_STAMPS)/final: FORCE | $(FXRX_DIR)/5_route.def
	@$(STAMP) $@ --files $(FXRX_DIR)/5_route.odb $(FXRX_DIR)/5_route.sdc flow/fxrx/config.mk $(FXRX_INTF_GDS)

$(FXRX_DIR)/6_final.def: $(FXRX_STAMPS)/final
	$(FXRX_FLOW) do-finish do-gds
	$(call fxrx_save,6_final)

$(FXRX_DIR)/6_final.gds: $(FXRX_DIR)/6_final.def ;

# CLOCK ARRIVALS
# Arrival order, spread and slack by clock at SS and FF for a stage from the
# tree on (FXRX_REPORT_STAGE).
FXRX_REPORT_STAGE ?= 4_cts
FXRX_REPORT_PARASITICS ?= $(if $(filter 5_%,$(FXRX_REPORT_STAGE)),global_routing,placement)
FXRX_REPORT_SPEF ?= $(if $(filter 6_final,$(FXRX_REPORT_STAGE)),$(FXRX_DIR)/6_final.spef)

fxrx-clock-report: $(FXRX_DIR)/$(FXRX_REPORT_STAGE).def
	DB=$(FXRX_DIR)/$(FXRX_REPORT_STAGE).odb SDC=$(abspath $(FXRX_SDC)) \
	  SLOW_LIB_FILES="$(ASAP7_SS_LIBS) $(FXRX_MACRO_LIBS)" FAST_LIB_FILES="$(ASAP7_FF_LIBS) $(FXRX_FAST_MACRO_LIBS)" \
	  RC_SCRIPT=$(ASAP7_DIR)/setRC.tcl PARASITICS=$(FXRX_REPORT_PARASITICS) SPEF=$(FXRX_REPORT_SPEF) \
	  FXRX_FLOW_DIR=$(FXRX_FLOW_DIR) FXRX_INTF_CLOCK_REPORT=$(FXRX_INTF_CLOCK_REPORT) \
	  REPORT=$(FXRX_DIR)/reports/$(FXRX_REPORT_STAGE)_clocks.rpt \
	  $(call pnr_script,flow/fxrx/clock_report.tcl,$(FXRX_DIR)/logs/$(FXRX_REPORT_STAGE)_clocks.log)
	@grep -E "^(slack|arrival|step|spread)" $(FXRX_DIR)/reports/$(FXRX_REPORT_STAGE)_clocks.rpt

# SIGN-OFF FILES
FXRX_SIGNOFF_DIR := $(FXRX_DIR)/signoff

fxrx-signoff-files: $(FXRX_DIR)/6_final.def
	mkdir -p $(FXRX_SIGNOFF_DIR)
	cp $(FXRX_NETLIST) $(FXRX_SIGNOFF_DIR)/synth.v
	cp $(FXRX_DIR)/6_final.def $(FXRX_SIGNOFF_DIR)/final.def
	cp $(FXRX_DIR)/6_final.gds $(FXRX_SIGNOFF_DIR)/final.gds

# ROUTED PICTURE
FXRX_IMAGE ?= runs/fxrx/6_final.png
fxrx-image: $(FXRX_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(ASAP7_LEFS) $(FXRX_MACRO_LEFS)" DEF=$(FXRX_DIR)/6_final.def \
	  IMAGE=$(abspath $(FXRX_IMAGE)) IMAGE_WIDTH=520 HIDDEN_LAYERS="M8 M9" \
	  $(OPENROAD) -no_init -exit $(FLOW_COMMON_DIR)/layout_image.tcl > $(FXRX_DIR)/logs/image_6_final.log 2>&1 \
	  || { tail -20 $(FXRX_DIR)/logs/image_6_final.log; exit 1; }
	@ls -l $(FXRX_IMAGE)
