include flow/common/asap7.mk

BUILD ?= build
NUM_CORES ?= 8
PYTHON ?= python3

INTF_DIR := $(abspath $(BUILD))/fxrx_intf
INTF_FLOW_DIR := $(abspath flow/fxrx_intf)
FLOW_COMMON_DIR := $(abspath flow/common)
INTF_FILE_LIST ?= flow/fxrx_intf/rtl.f
INTF_SOURCES = $(shell sed -e 's/[\#].*//' -e '/^\/\//d' $(INTF_FILE_LIST))
INTF_SDC ?= constraints/fxrx_intf.func.sdc
INTF_SHIFT_SDC ?= constraints/fxrx_intf.shift.sdc
INTF_CLOCKS := clk_core clk_div2 clk_div4
INTF_SCAN_CHAINS := 8
# Every partition register is a scan flop; the reset synchronizers sit at the top
INTF_SCAN_EXCLUDE ?=
INTF_SLVT_LIMIT := 35

STAMP = $(PYTHON) flow/common/stamp.py
INTF_STAMPS := $(INTF_DIR)/stamps
INTF_NETLIST := $(INTF_DIR)/synth/synth.v

INTF_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(INTF_FLOW_DIR)/config.mk \
  WORK_HOME=$(INTF_DIR) RESULTS_DIR=$(INTF_DIR) LOG_DIR=$(INTF_DIR)/logs \
  REPORTS_DIR=$(INTF_DIR)/reports OBJECTS_DIR=$(INTF_DIR)/objects \
  INTF_NETLIST=$(INTF_NETLIST) INTF_FLOW_SDC=$(abspath $(INTF_SDC)) \
  INTF_FLOW_DIR=$(INTF_FLOW_DIR) FLOW_COMMON_DIR=$(FLOW_COMMON_DIR) \
  SCAN_CHAINS=$(INTF_SCAN_CHAINS) SCAN_EXCLUDE='$(INTF_SCAN_EXCLUDE)' \
  DONT_USE_CELLS='$(ASAP7_LAYOUT_DONT_USE)'

# $(call intf_save,STAGE): the stage's database as DEF, and its SLVT share
intf_save = DB=$(INTF_DIR)/$(1).odb DEF=$(INTF_DIR)/$(1).def \
  $(call pnr_script,$(FLOW_COMMON_DIR)/save_def.tcl,$(INTF_DIR)/logs/$(1)_def.log) && \
  $(PYTHON) flow/common/vt_share.py --def $(INTF_DIR)/$(1).def --limit $(INTF_SLVT_LIMIT) \
    --report $(INTF_DIR)/reports/$(1)_vt.txt

.PHONY: fxrx_intf-synth fxrx_intf-floorplan fxrx_intf-gplace fxrx_intf-place \
  fxrx_intf-cts fxrx_intf-grt fxrx_intf-route fxrx_intf-final fxrx_intf-abstract \
  fxrx_intf-check-floorplan fxrx_intf-report fxrx_intf-equiv fxrx_intf-equiv-place \
  ci-partition FORCE
FORCE:

fxrx_intf-synth: $(INTF_NETLIST)
fxrx_intf-floorplan: $(INTF_DIR)/2_floorplan.def
fxrx_intf-gplace: $(INTF_DIR)/3_3_place_gp.def
fxrx_intf-place: $(INTF_DIR)/3_place.def
fxrx_intf-cts: $(INTF_DIR)/4_cts.def
fxrx_intf-grt: $(INTF_DIR)/5_1_grt.def
fxrx_intf-route: $(INTF_DIR)/5_route.def
fxrx_intf-final: $(INTF_DIR)/6_final.def
fxrx_intf-abstract: $(INTF_DIR)/fxrx_intf.lef

# SYNTHESIS
$(INTF_STAMPS)/synth: FORCE
	@$(STAMP) $@ --files $(INTF_FILE_LIST) $(INTF_SOURCES) $(INTF_SDC) tools/synth.tcl \
	  --text "$(ASAP7_SS_LIBS)" "$(ASAP7_SYNTH_DONT_USE)"

$(INTF_NETLIST): $(INTF_STAMPS)/synth
	$(call synthesize,fxrx_intf,$(INTF_FILE_LIST),$(INTF_SDC),$(INTF_DIR)/synth,\
	  $(ASAP7_SS_LIBS),$(ASAP7_LEFS),$(ASAP7_SYNTH_DONT_USE),$(ASAP7_TIE_HIGH),$(ASAP7_TIE_LOW))
	$(PYTHON) flow/common/vt_share.py --verilog $@ --limit $(INTF_SLVT_LIMIT) \
	  --report $(INTF_DIR)/synth/vt_share.txt

# FLOORPLAN
# Flops become scan flops here, so the netlist's area is counted with them.
$(INTF_STAMPS)/floorplan: FORCE | $(INTF_NETLIST)
	@$(STAMP) $@ --files $(INTF_NETLIST) $(INTF_SDC) flow/fxrx_intf/config.mk \
	  flow/fxrx_intf/floorplan.tcl flow/fxrx_intf/scan_swap.tcl flow/fxrx_intf/tapcell.tcl \
	  flow/fxrx_intf/pdn.tcl flow/common/scan.tcl \
	  --text "$(INTF_SCAN_EXCLUDE)" "$(ASAP7_LAYOUT_DONT_USE)"

$(INTF_DIR)/2_floorplan.def: $(INTF_STAMPS)/floorplan
	mkdir -p $(INTF_DIR)/logs $(INTF_DIR)/reports
	cp $(INTF_NETLIST) $(INTF_DIR)/1_2_yosys.v
	cp $(INTF_SDC) $(INTF_DIR)/1_2_yosys.sdc
	$(INTF_FLOW) do-1_synth do-floorplan
	$(call intf_save,2_floorplan)

# GLOBAL PLACEMENT
# Pins are placed after a first placement without them; the chains are
# stitched by location between the two.
$(INTF_STAMPS)/gplace: FORCE | $(INTF_DIR)/2_floorplan.def
	@$(STAMP) $@ --files $(INTF_DIR)/2_floorplan.odb $(INTF_DIR)/2_floorplan.sdc flow/fxrx_intf/config.mk \
	  flow/fxrx_intf/pins.tcl flow/fxrx_intf/scan_stitch.tcl flow/common/scan.tcl \
	  --text "$(INTF_SCAN_CHAINS)"

$(INTF_DIR)/3_3_place_gp.def: $(INTF_STAMPS)/gplace
	$(INTF_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call intf_save,3_3_place_gp)

# DETAILED PLACEMENT AND TIMING REPAIR
$(INTF_STAMPS)/place: FORCE | $(INTF_DIR)/3_3_place_gp.def
	@$(STAMP) $@ --files $(INTF_DIR)/3_3_place_gp.odb $(INTF_DIR)/2_floorplan.sdc flow/fxrx_intf/config.mk

$(INTF_DIR)/3_place.def: $(INTF_STAMPS)/place
	$(INTF_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(INTF_DIR)/3_6_place_repair_timing.odb $(INTF_DIR)/3_place.odb
	$(call intf_save,3_place)
	$(MAKE) --no-print-directory fxrx_intf-report

# Slack by clock and the worst paths of the placed partition, at SS
fxrx_intf-report: $(INTF_DIR)/3_place.def
	DB=$(INTF_DIR)/3_place.odb SDC=$(INTF_DIR)/3_place.sdc REPORT=$(INTF_DIR)/reports/3_place_timing.rpt \
	  LIB_FILES="$(ASAP7_SS_LIBS)" RC_SCRIPT=$(ASAP7_DIR)/setRC.tcl \
	  $(call pnr_script,$(FLOW_COMMON_DIR)/report_timing.tcl,$(INTF_DIR)/logs/3_place_timing.log)
	@head -4 $(INTF_DIR)/reports/3_place_timing.rpt

# CLOCK ARRIVALS AND SLACK
# Latency by clock and by crossing register group at SS and FF, with slack
# by clock, for any stage from the tree on (INTF_REPORT_STAGE).
INTF_REPORT_STAGE ?= 4_cts
INTF_REPORT_SPEF ?= $(if $(filter 6_final,$(INTF_REPORT_STAGE)),$(INTF_DIR)/6_final.spef)
INTF_REPORT_GLOBAL_ROUTE ?= $(if $(filter 5_1_grt,$(INTF_REPORT_STAGE)),1)
INTF_CLOCK_GROUPS := word clk_div2 {u_gearbox.wrd_*} \
  beat clk_core {u_gearbox.first_* u_gearbox.slip_* u_deint.*} \
  overhead clk_div4 {u_ohx.*} \
  capture clk_core {u_ohx.*}
INTF_CLOCK_ORDER := word beat overhead capture

.PHONY: fxrx_intf-clock-report
fxrx_intf-clock-report: $(INTF_DIR)/$(INTF_REPORT_STAGE).def
	DB=$(INTF_DIR)/$(INTF_REPORT_STAGE).odb SDC=$(abspath $(INTF_SDC)) \
	  SLOW_LIB_FILES="$(ASAP7_SS_LIBS)" FAST_LIB_FILES="$(ASAP7_FF_LIBS)" \
	  RC_SCRIPT=$(ASAP7_DIR)/setRC.tcl SPEF=$(INTF_REPORT_SPEF) GLOBAL_ROUTE=$(INTF_REPORT_GLOBAL_ROUTE) \
	  CLOCK_GROUPS='$(INTF_CLOCK_GROUPS)' CLOCK_ORDER='$(INTF_CLOCK_ORDER)' \
	  REPORT=$(INTF_DIR)/reports/$(INTF_REPORT_STAGE)_clocks.rpt \
	  $(call pnr_script,$(FLOW_COMMON_DIR)/clock_report.tcl,$(INTF_DIR)/logs/$(INTF_REPORT_STAGE)_clocks.log)
	@grep -E "^(slack|latency|group|order)" $(INTF_DIR)/reports/$(INTF_REPORT_STAGE)_clocks.rpt

# CLOCK TREE, ROUTING, FINISH
$(INTF_STAMPS)/cts: FORCE | $(INTF_DIR)/3_place.def
	@$(STAMP) $@ --files $(INTF_DIR)/3_place.odb $(INTF_DIR)/3_place.sdc flow/fxrx_intf/config.mk \
	  flow/fxrx_intf/cts_pre.tcl flow/fxrx_intf/cts_post.tcl $(INTF_SDC)

$(INTF_DIR)/4_cts.def: $(INTF_STAMPS)/cts
	$(INTF_FLOW) do-cts
	$(call intf_save,4_cts)

# Congestion and timing are judged after global routing, before the
# detailed route is started.
$(INTF_STAMPS)/grt: FORCE | $(INTF_DIR)/4_cts.def
	@$(STAMP) $@ --files $(INTF_DIR)/4_cts.odb $(INTF_DIR)/4_cts.sdc flow/fxrx_intf/config.mk

$(INTF_DIR)/5_1_grt.def: $(INTF_STAMPS)/grt
	$(INTF_FLOW) do-5_1_grt
	$(call intf_save,5_1_grt)
	@grep -E "^(Total|M[0-9]) " $(INTF_DIR)/logs/5_1_grt.log | tail -8

$(INTF_STAMPS)/route: FORCE | $(INTF_DIR)/5_1_grt.def
	@$(STAMP) $@ --files $(INTF_DIR)/5_1_grt.odb $(INTF_DIR)/5_1_grt.sdc flow/fxrx_intf/config.mk

$(INTF_DIR)/5_route.def: $(INTF_STAMPS)/route
	$(INTF_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call intf_save,5_route)

# The flavour swap (flow/fxrx_intf/swap_vt.tcl) times the routed partition
# in functional mode, as its views are written, between the fill and the
# final report.
INTF_SWAP_SETTINGS := SWAP_SETUP_MARGIN=15 SWAP_ROUNDS=4

$(INTF_STAMPS)/final: FORCE | $(INTF_DIR)/5_route.def
	@$(STAMP) $@ --files $(INTF_DIR)/5_route.odb $(INTF_DIR)/5_route.sdc flow/fxrx_intf/config.mk \
	  flow/fxrx_intf/swap_vt.tcl $(INTF_SDC) --text "$(INTF_SWAP_SETTINGS)" "$(ASAP7_SS_LIBS) $(ASAP7_FF_LIBS)"

$(INTF_DIR)/6_final.def: $(INTF_STAMPS)/final
	$(INTF_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	DB_IN=$(INTF_DIR)/6_1_fill.odb DB_OUT=$(INTF_DIR)/6_1_fill.odb SDC=$(abspath $(INTF_SDC)) \
	  SLOW_LIB_FILES="$(ASAP7_SS_LIBS)" FAST_LIB_FILES="$(ASAP7_FF_LIBS)" RC_SCRIPT=$(ASAP7_DIR)/setRC.tcl \
	  RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules SWAP_REPORT=$(INTF_DIR)/reports/6_swap_vt.rpt $(INTF_SWAP_SETTINGS) \
	  $(call pnr_script,flow/fxrx_intf/swap_vt.tcl,$(INTF_DIR)/logs/6_swap_vt.log)
	@grep -E "FLW-112[24]" $(INTF_DIR)/logs/6_swap_vt.log
	$(INTF_FLOW) do-6_report do-gds
	$(call intf_save,6_final)

$(INTF_DIR)/6_final.spef $(INTF_DIR)/6_final.gds: $(INTF_DIR)/6_final.def ;

# ABSTRACT
$(INTF_DIR)/fxrx_intf.lef: $(INTF_DIR)/6_final.def
	$(INTF_FLOW) do-generate_abstract

# TIMING AND PHYSICAL VIEWS
# INTF_VIEW_SOURCE names the database: 6_final gives the routed views, and
# 3_place lets the top start before the partition has a tree. Each corner is written in
# a session of its own, because with several corners loaded every view takes
# the slow clock-to-output. FXRX_TIMING_VIEW drops the driving cells, which
# the model would otherwise count into every arc.
INTF_VIEW_SOURCE ?= 6_final
INTF_VIEW_DIR := $(INTF_DIR)/views
INTF_VIEW_SPEF = $(if $(filter 3_%,$(INTF_VIEW_SOURCE)),,$(INTF_DIR)/$(INTF_VIEW_SOURCE).spef)

# $(call intf_view,CORNER,LEF)
intf_view = DB=$(INTF_DIR)/$(INTF_VIEW_SOURCE).odb SDC=$(abspath $(INTF_SDC)) FXRX_TIMING_VIEW=1 \
  LIB_FILES="$(ASAP7_$(1)_LIBS)" RC_SCRIPT=$(ASAP7_DIR)/setRC.tcl SPEF=$(INTF_VIEW_SPEF) \
  LIBRARY_NAME=fxrx_intf_$(1) CELL_NAME=fxrx_intf LIB=$(INTF_VIEW_DIR)/fxrx_intf_$(1).lib LEF=$(2) \
  $(call pnr_script,$(FLOW_COMMON_DIR)/write_views.tcl,$(INTF_DIR)/logs/views_$(1).log)

.PHONY: fxrx_intf-views
fxrx_intf-views: $(INTF_DIR)/$(INTF_VIEW_SOURCE).def $(INTF_VIEW_SPEF)
	mkdir -p $(INTF_VIEW_DIR)
	$(call intf_view,SS,$(INTF_VIEW_DIR)/fxrx_intf.lef)
	$(call intf_view,TT,)
	$(call intf_view,FF,)
	echo "$(INTF_VIEW_SOURCE)" > $(INTF_VIEW_DIR)/source.txt
	@grep -c 'pin("' $(INTF_VIEW_DIR)/fxrx_intf_SS.lib | sed 's/^/views: pins in the SS view /'

# LAYOUT PICTURES
OPENROAD ?= openroad
INTF_IMAGE_STAGE ?= 3_place
INTF_IMAGE_WIDTH ?= 520
INTF_IMAGE ?= runs/fxrx_intf/fxrx_intf_$(INTF_IMAGE_STAGE).png
# The placed picture leaves out the rails and straps that cover the cells
INTF_IMAGE_HIDDEN ?= $(if $(filter 3_%,$(INTF_IMAGE_STAGE)),M1 M2 M5 M6)

.PHONY: fxrx_intf-image
fxrx_intf-image: $(INTF_DIR)/$(INTF_IMAGE_STAGE).def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(ASAP7_LEFS)" DEF=$(INTF_DIR)/$(INTF_IMAGE_STAGE).def \
	  IMAGE=$(abspath $(INTF_IMAGE)) IMAGE_WIDTH=$(INTF_IMAGE_WIDTH) HIDDEN_LAYERS="$(INTF_IMAGE_HIDDEN)" \
	  $(OPENROAD) -no_init -exit $(FLOW_COMMON_DIR)/layout_image.tcl > $(INTF_DIR)/logs/image_$(INTF_IMAGE_STAGE).log 2>&1 \
	  || { tail -20 $(INTF_DIR)/logs/image_$(INTF_IMAGE_STAGE).log; exit 1; }
	@ls -l $(INTF_IMAGE)

# SIGN-OFF FILES
# The sign-off configuration reads the synthesized netlist, the final DEF and
# the merged GDS from one folder. The final netlist and the parasitics go
# beside them for flat timing with the top. The kit has one set of
# extraction rules, so both corners take the same SPEF.
INTF_SIGNOFF_DIR := $(INTF_DIR)/signoff

.PHONY: fxrx_intf-signoff-files
fxrx_intf-signoff-files: $(INTF_DIR)/6_final.def
	mkdir -p $(INTF_SIGNOFF_DIR)
	cp $(INTF_NETLIST) $(INTF_SIGNOFF_DIR)/synth.v
	cp $(INTF_DIR)/6_final.def $(INTF_SIGNOFF_DIR)/final.def
	cp $(INTF_DIR)/6_final.gds $(INTF_SIGNOFF_DIR)/final.gds
	cp $(INTF_DIR)/6_final.v $(INTF_SIGNOFF_DIR)/final.v
	cp $(INTF_DIR)/6_final.spef $(INTF_SIGNOFF_DIR)/slow.spef
	cp $(INTF_DIR)/6_final.spef $(INTF_SIGNOFF_DIR)/fast.spef

# CHECKS
INTF_CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --config flow/fxrx_intf/config.mk \
  --chains $(INTF_SCAN_CHAINS) --max-layer M6 --lef $(ASAP7_LEFS) --scan-exclude '$(INTF_SCAN_EXCLUDE)'

fxrx_intf-check-floorplan: $(INTF_DIR)/3_place.def
	$(INTF_CHECK_FLOORPLAN) --def $(INTF_DIR)/3_place.def

# Constraints in both modes, legal placement and supply connections on the
# placed partition. Supply connection needs legal rows, so the check runs
# after detailed placement, which follows global placement in a minute.
ci-partition: $(INTF_DIR)/3_place.def
	@for sdc in $(INTF_SDC) $(INTF_SHIFT_SDC); do \
	  test -f $$sdc || { echo "ci-partition: $$sdc is missing"; exit 1; }; \
	  log=$(INTF_DIR)/logs/ci_$$(basename $$sdc .sdc).log; \
	  DB=$(INTF_DIR)/3_place.odb SDC=$$sdc LIB_FILES="$(ASAP7_SS_LIBS)" \
	    RC_SCRIPT=$(ASAP7_DIR)/setRC.tcl \
	    $(call pnr_script,$(FLOW_COMMON_DIR)/ci_checks.tcl,$$log) || exit 1; \
	  grep -E "^(FAIL|Integration|Macros)" $$log; \
	done
	$(INTF_CHECK_FLOORPLAN) --def $(INTF_DIR)/3_place.def

# EARLY SIGN-OFF
# Constraints in both modes and the tap rule, on the placed partition with its
# chains stitched.
.PHONY: fxrx_intf-early early-fxrx_intf
fxrx_intf-early: $(INTF_DIR)/3_place.def
	signoff run signoff/fxrx_intf.toml --early $(INTF_DIR)/3_place.def --out $(INTF_DIR)/early -j $(NUM_CORES)

early-fxrx_intf: fxrx_intf-early

# EQUIVALENCE
fxrx_intf-equiv: $(INTF_NETLIST)
	$(call prove_equal,fxrx_intf,$(INTF_FILE_LIST),$(INTF_NETLIST),$(INTF_DIR)/synth/stages,\
	  $(INTF_DIR)/equiv/synth,$(ASAP7_SS_LIBS),$(INTF_CLOCKS),,,,3600)

# The placed netlist is compared with scan_en held low and without the scan
# outputs, which the chains now drive.
fxrx_intf-equiv-place: $(INTF_DIR)/3_place.def
	DB=$(INTF_DIR)/3_place.odb NETLIST=$(INTF_DIR)/3_place_eq.v REMOVE_PORTS='scan_out*' \
	  $(call pnr_script,$(FLOW_COMMON_DIR)/write_netlist.tcl,$(INTF_DIR)/logs/3_place_eq.log)
	$(call prove_equal,fxrx_intf,$(INTF_FILE_LIST),$(INTF_DIR)/3_place_eq.v,$(INTF_DIR)/synth/stages,\
	  $(INTF_DIR)/equiv/place,$(ASAP7_SS_LIBS),$(INTF_CLOCKS),scan_en=0,\
	  scan_out,,3600)

# The routed netlist, with its clock tree and repair buffers, is compared the
# same way.
.PHONY: fxrx_intf-equiv-final
fxrx_intf-equiv-final: $(INTF_DIR)/6_final.def
	DB=$(INTF_DIR)/6_final.odb NETLIST=$(INTF_DIR)/6_final_eq.v REMOVE_PORTS='scan_out*' \
	  $(call pnr_script,$(FLOW_COMMON_DIR)/write_netlist.tcl,$(INTF_DIR)/logs/6_final_eq.log)
	$(call prove_equal,fxrx_intf,$(INTF_FILE_LIST),$(INTF_DIR)/6_final_eq.v,$(INTF_DIR)/synth/stages,\
	  $(INTF_DIR)/equiv/final,$(ASAP7_SS_LIBS),$(INTF_CLOCKS),scan_en=0,\
	  scan_out,,3600)
