# ECO AFTER RELEASE 1.2
# Errored markers in the lock machine. The release's RTL, bench and model
# stay as they are; the patches below are applied to a copy under ECO_DIR.
ECO_DIR := $(abspath $(BUILD))/eco
ECO_SRC := $(ECO_DIR)/src
ECO_TREES := rtl tb model tests
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)
ECO_TREE_FILES = $(shell find $(ECO_TREES) -type f ! -name '*.pyc' | sort)
ECO_STAMPS := $(ECO_DIR)/stamps

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

# PATCHED COPY
$(ECO_STAMPS)/source: FORCE
	@$(STAMP) $@ --files $(ECO_PATCHES) $(ECO_TREE_FILES) --text "$(ECO_PATCHES)"

$(ECO_SRC)/applied: $(ECO_STAMPS)/source
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' flow/fxrx_intf/rtl.f > $(ECO_SRC)/fxrx_intf.f
	cp $(ECO_STAMPS)/source $@

# RESYNTHESIS
# The patched RTL is synthesized as the release was. Its netlist is the
# reference of the sign-off's equivalence, and it gives the new gates.
ECO_INTF_DIR := $(ECO_DIR)/fxrx_intf
ECO_INTF_NETLIST := $(ECO_INTF_DIR)/synth/synth.v
ECO_INTF_SOURCES = $(shell sed -e 's/[\#].*//' -e '/^\/\//d' $(ECO_SRC)/fxrx_intf.f 2>/dev/null)

.PHONY: eco-fxrx_intf-synth
eco-fxrx_intf-synth: $(ECO_INTF_NETLIST)

$(ECO_STAMPS)/synth: FORCE | $(ECO_SRC)/applied
	@$(STAMP) $@ --files $(ECO_SRC)/applied $(INTF_SDC) tools/synth.tcl \
	  --text "$(ASAP7_SS_LIBS)" "$(ASAP7_SYNTH_DONT_USE)"

$(ECO_INTF_NETLIST): $(ECO_STAMPS)/synth $(ECO_SRC)/applied
	$(call synthesize,fxrx_intf,$(ECO_SRC)/fxrx_intf.f,$(INTF_SDC),$(ECO_INTF_DIR)/synth,\
	  $(ASAP7_SS_LIBS),$(ASAP7_LEFS),$(ASAP7_SYNTH_DONT_USE),$(ASAP7_TIE_HIGH),$(ASAP7_TIE_LOW))

# NETS OF THE CHANGE
# Found by function in the routed netlist of the release (scripts/eco_nets.py).
ECO_INTF_START := $(INTF_DIR)/6_final
ECO_INTF_NETS := $(ECO_INTF_DIR)/eco_nets.tcl

$(ECO_STAMPS)/nets: FORCE | $(ECO_INTF_START).def
	@$(STAMP) $@ --files $(ECO_INTF_START).v scripts/eco_nets.py scripts/netlist.py --text "$(ASAP7_SS_LIBS)"

$(ECO_INTF_NETS): $(ECO_STAMPS)/nets
	mkdir -p $(ECO_INTF_DIR)/reports
	$(PYTHON) scripts/eco_nets.py --netlist $(ECO_INTF_START).v --liberty $(ASAP7_SS_LIBS) \
	  --tcl $@ --report $(ECO_INTF_DIR)/reports/eco_nets.rpt

# ECO ON THE ROUTED PARTITION
# The new gates, the fillers under them and the gap's fill, the changed nets
# routed again (flow/fxrx_intf/eco_lock.tcl). The flow's last two stages then
# extract the result and stream its GDS, as for the release.
ECO_INTF_AND_GATE := AND2x2_ASAP7_75t_R
ECO_INTF_OA_GATE := OA21x2_ASAP7_75t_SL
ECO_INTF_FILL_CELLS := $(foreach vt,$(ASAP7_VTS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 \
  DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(patsubst %VT,%,$(vt))))

ECO_INTF_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(INTF_FLOW_DIR)/config.mk \
  WORK_HOME=$(ECO_INTF_DIR) RESULTS_DIR=$(ECO_INTF_DIR) LOG_DIR=$(ECO_INTF_DIR)/logs \
  REPORTS_DIR=$(ECO_INTF_DIR)/reports OBJECTS_DIR=$(ECO_INTF_DIR)/objects \
  INTF_NETLIST=$(INTF_NETLIST) INTF_FLOW_SDC=$(abspath $(INTF_SDC)) \
  INTF_FLOW_DIR=$(INTF_FLOW_DIR) FLOW_COMMON_DIR=$(FLOW_COMMON_DIR) \
  SCAN_CHAINS=$(INTF_SCAN_CHAINS) SCAN_EXCLUDE='$(INTF_SCAN_EXCLUDE)' \
  DONT_USE_CELLS='$(ASAP7_LAYOUT_DONT_USE)'

.PHONY: eco-fxrx_intf eco-fxrx_intf-views eco-fxrx_intf-signoff-files
eco-fxrx_intf: $(ECO_INTF_DIR)/6_final.def

$(ECO_STAMPS)/layout: FORCE | $(ECO_INTF_NETS)
	@$(STAMP) $@ --files $(ECO_INTF_START).odb $(ECO_INTF_START).sdc $(ECO_INTF_NETS) \
	  flow/fxrx_intf/eco_lock.tcl flow/fxrx_intf/config.mk $(INTF_SDC) \
	  --text "$(ECO_INTF_AND_GATE) $(ECO_INTF_OA_GATE)" "$(ECO_INTF_FILL_CELLS)" "$(NUM_CORES)"

$(ECO_INTF_DIR)/6_final.def: $(ECO_STAMPS)/layout
	mkdir -p $(ECO_INTF_DIR)/logs $(ECO_INTF_DIR)/reports $(ECO_INTF_DIR)/work
	DB_IN=$(ECO_INTF_START).odb DB_OUT=$(ECO_INTF_DIR)/6_1_fill.odb ECO_NETS=$(ECO_INTF_NETS) \
	  ECO_AND_GATE=$(ECO_INTF_AND_GATE) ECO_OA_GATE=$(ECO_INTF_OA_GATE) ECO_REPORT=$(ECO_INTF_DIR)/reports/eco_lock.rpt \
	  SDC=$(abspath $(INTF_SDC)) SLOW_LIB_FILES="$(ASAP7_SS_LIBS)" FAST_LIB_FILES="$(ASAP7_FF_LIBS)" \
	  RC_SCRIPT=$(ASAP7_DIR)/setRC.tcl RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules FILL_CELLS="$(ECO_INTF_FILL_CELLS)" WORK_DIR=$(ECO_INTF_DIR)/work \
	  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M6 ROUTING_ADJUSTMENT=0.25 \
	  $(call pnr_script,flow/fxrx_intf/eco_lock.tcl,$(ECO_INTF_DIR)/logs/6_0_eco.log)
	@grep -E "FLW-11(05|09|12)" $(ECO_INTF_DIR)/logs/6_0_eco.log
	cp $(ECO_INTF_START).sdc $(ECO_INTF_DIR)/6_1_fill.sdc
	$(ECO_INTF_FLOW) do-6_report do-gds
	DB=$(ECO_INTF_DIR)/6_final.odb DEF=$(ECO_INTF_DIR)/6_final.def \
	  $(call pnr_script,$(FLOW_COMMON_DIR)/save_def.tcl,$(ECO_INTF_DIR)/logs/6_final_def.log)
	$(PYTHON) flow/common/vt_share.py --def $(ECO_INTF_DIR)/6_final.def --limit $(INTF_SLVT_LIMIT) \
	  --report $(ECO_INTF_DIR)/reports/6_final_vt.txt

# EQUIVALENCE
# The routed ECO netlist against the patched RTL, as the release's routed
# netlist is proved against its own.
.PHONY: eco-fxrx_intf-equiv-final
eco-fxrx_intf-equiv-final: $(ECO_INTF_DIR)/6_final.def $(ECO_INTF_NETLIST)
	DB=$(ECO_INTF_DIR)/6_final.odb NETLIST=$(ECO_INTF_DIR)/6_final_eq.v REMOVE_PORTS='scan_out*' \
	  $(call pnr_script,$(FLOW_COMMON_DIR)/write_netlist.tcl,$(ECO_INTF_DIR)/logs/6_final_eq.log)
	$(call prove_equal,fxrx_intf,$(ECO_SRC)/fxrx_intf.f,$(ECO_INTF_DIR)/6_final_eq.v,$(ECO_INTF_DIR)/synth/stages,\
	  $(ECO_INTF_DIR)/equiv/final,$(ASAP7_SS_LIBS),$(INTF_CLOCKS),scan_en=0,\
	  scan_out,,3600)

# TIMING AND PHYSICAL VIEWS
# Written from the ECO database as the release's are (intf_view). The LEF must
# equal the release's: the outline and the pins are kept.
ECO_INTF_VIEW_DIR := $(ECO_INTF_DIR)/views

# $(call eco_intf_view,CORNER,LEF)
eco_intf_view = DB=$(ECO_INTF_DIR)/6_final.odb SDC=$(abspath $(INTF_SDC)) FXRX_TIMING_VIEW=1 \
  LIB_FILES="$(ASAP7_$(1)_LIBS)" RC_SCRIPT=$(ASAP7_DIR)/setRC.tcl SPEF=$(ECO_INTF_DIR)/6_final.spef \
  LIBRARY_NAME=fxrx_intf_$(1) CELL_NAME=fxrx_intf LIB=$(ECO_INTF_VIEW_DIR)/fxrx_intf_$(1).lib LEF=$(2) \
  $(call pnr_script,$(FLOW_COMMON_DIR)/write_views.tcl,$(ECO_INTF_DIR)/logs/views_$(1).log)

eco-fxrx_intf-views: $(ECO_INTF_VIEW_DIR)/fxrx_intf_FF.lib

$(ECO_INTF_VIEW_DIR)/fxrx_intf_FF.lib: $(ECO_INTF_DIR)/6_final.def
	mkdir -p $(ECO_INTF_VIEW_DIR)
	$(call eco_intf_view,SS,$(ECO_INTF_VIEW_DIR)/fxrx_intf.lef)
	$(call eco_intf_view,TT,)
	$(call eco_intf_view,FF,)
	diff $(INTF_VIEW_DIR)/fxrx_intf.lef $(ECO_INTF_VIEW_DIR)/fxrx_intf.lef > $(ECO_INTF_DIR)/reports/lef.diff \
	  || { echo "views: the ECO's LEF differs from the release's"; head -20 $(ECO_INTF_DIR)/reports/lef.diff; exit 1; }
	@echo "views: the ECO's LEF equals the release's ($$(wc -l < $(ECO_INTF_VIEW_DIR)/fxrx_intf.lef) lines)"

# SIGN-OFF FILES
# The sign-off's equivalence reads the resynthesized patched RTL.
ECO_INTF_SIGNOFF_DIR := $(ECO_INTF_DIR)/signoff

eco-fxrx_intf-signoff-files: $(ECO_INTF_DIR)/6_final.def $(ECO_INTF_NETLIST)
	mkdir -p $(ECO_INTF_SIGNOFF_DIR)
	cp $(ECO_INTF_NETLIST) $(ECO_INTF_SIGNOFF_DIR)/synth.v
	cp $(ECO_INTF_DIR)/6_final.def $(ECO_INTF_SIGNOFF_DIR)/final.def
	cp $(ECO_INTF_DIR)/6_final.gds $(ECO_INTF_SIGNOFF_DIR)/final.gds
	cp $(ECO_INTF_DIR)/6_final.v $(ECO_INTF_SIGNOFF_DIR)/final.v
	cp $(ECO_INTF_DIR)/6_final.spef $(ECO_INTF_SIGNOFF_DIR)/slow.spef
	cp $(ECO_INTF_DIR)/6_final.spef $(ECO_INTF_SIGNOFF_DIR)/fast.spef

# THE TOP
# The top keeps its own layout: its DEF is release 1.2's, and only its GDS is
# streamed again, with the ECO partition's GDS merged in. Its netlist is
# synthesized again from the patched copy, in which the partition stays a
# black box, and must equal the release's.
ECO_TOP_DIR := $(ECO_DIR)/fxrx
ECO_TOP_NETLIST := $(ECO_TOP_DIR)/synth/synth.v
ECO_TOP_SIGNOFF_DIR := $(ECO_TOP_DIR)/signoff

ECO_TOP_FLOW = $(FLOW_MAKE) DESIGN_CONFIG=$(FXRX_FLOW_DIR)/config.mk \
  WORK_HOME=$(ECO_TOP_DIR) RESULTS_DIR=$(ECO_TOP_DIR) LOG_DIR=$(ECO_TOP_DIR)/logs \
  REPORTS_DIR=$(ECO_TOP_DIR)/reports OBJECTS_DIR=$(ECO_TOP_DIR)/objects \
  FXRX_NETLIST=$(FXRX_NETLIST) FXRX_FLOW_SDC=$(abspath $(FXRX_SDC)) \
  FXRX_FLOW_DIR=$(FXRX_FLOW_DIR) FXRX_FLOORPLAN_DIR=$(FXRX_FLOORPLAN_DIR) \
  FXRX_MACRO_LEFS='$(FXRX_SRAM_LEF) $(ECO_INTF_VIEW_DIR)/fxrx_intf.lef' \
  FXRX_MACRO_LIBS='$(FXRX_SRAM_LIB) $(ECO_INTF_VIEW_DIR)/fxrx_intf_SS.lib' \
  FXRX_FAST_MACRO_LIBS='$(FXRX_SRAM_LIB) $(ECO_INTF_VIEW_DIR)/fxrx_intf_FF.lib' \
  FXRX_INTF_CLOCK_REPORT=$(FXRX_INTF_CLOCK_REPORT) FXRX_INTF_GDS=$(ECO_INTF_SIGNOFF_DIR)/final.gds \
  FLOW_COMMON_DIR=$(FLOW_COMMON_DIR) \
  SCAN_CHAINS=$(FXRX_SCAN_CHAINS) SCAN_EXCLUDE='$(FXRX_SCAN_EXCLUDE)' \
  DONT_USE_CELLS='$(ASAP7_LAYOUT_DONT_USE)'

.PHONY: eco-fxrx eco-fxrx-signoff-files eco-layouts
eco-fxrx: $(ECO_TOP_DIR)/6_final.gds

$(ECO_STAMPS)/top_synth: FORCE | $(ECO_SRC)/applied
	@$(STAMP) $@ --files $(ECO_SRC)/applied $(FXRX_SDC) tools/synth.tcl flow/fxrx/rtl.f \
	  --text "$(ASAP7_SS_LIBS)" "$(ASAP7_SYNTH_DONT_USE)"

$(ECO_TOP_NETLIST): export SYNTH_BLACKBOXES = fxrx_intf
$(ECO_TOP_NETLIST): $(ECO_STAMPS)/top_synth $(FXRX_NETLIST)
	mkdir -p $(ECO_TOP_DIR)/synth
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' flow/fxrx/rtl.f > $(ECO_TOP_DIR)/synth/rtl.f
	$(call synthesize,fxrx,$(ECO_TOP_DIR)/synth/rtl.f,$(FXRX_SDC),$(ECO_TOP_DIR)/synth,\
	  $(ASAP7_SS_LIBS) $(FXRX_SRAM_LIB),$(ASAP7_LEFS),$(ASAP7_SYNTH_DONT_USE),$(ASAP7_TIE_HIGH),$(ASAP7_TIE_LOW))
	cmp $(FXRX_NETLIST) $@ || { echo "synthesis: the top's netlist from the patched copy differs from the release's"; exit 1; }

$(ECO_STAMPS)/top_gds: FORCE | $(ECO_INTF_DIR)/6_final.def
	@$(STAMP) $@ --files $(FXRX_DIR)/6_final.def $(ECO_INTF_DIR)/6_final.gds $(ECO_INTF_VIEW_DIR)/fxrx_intf.lef

$(ECO_TOP_DIR)/6_final.gds: $(ECO_STAMPS)/top_gds $(ECO_INTF_VIEW_DIR)/fxrx_intf_FF.lib
	$(MAKE) --no-print-directory eco-fxrx_intf-signoff-files
	mkdir -p $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/reports $(ECO_TOP_DIR)/objects
	cp $(FXRX_DIR)/6_final.def $(ECO_TOP_DIR)/6_final.def
	$(ECO_TOP_FLOW) do-gds

eco-fxrx-signoff-files: $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_NETLIST)
	mkdir -p $(ECO_TOP_SIGNOFF_DIR)
	cp $(ECO_TOP_NETLIST) $(ECO_TOP_SIGNOFF_DIR)/synth.v
	cp $(ECO_TOP_DIR)/6_final.def $(ECO_TOP_SIGNOFF_DIR)/final.def
	cp $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_SIGNOFF_DIR)/final.gds

# Both levels of the ECO from release 1.2's layouts
eco-layouts:
	$(MAKE) eco-fxrx_intf eco-fxrx_intf-views eco-fxrx_intf-signoff-files
	$(MAKE) eco-fxrx-signoff-files

# The top's layout must be release 1.2's, byte for byte
ECO_TOP_RELEASE_DEF ?= $(FXRX_DIR)/6_final.def

.PHONY: eco-fxrx-kept
eco-fxrx-kept: $(ECO_TOP_DIR)/6_final.gds
	cmp $(ECO_TOP_RELEASE_DEF) $(ECO_TOP_SIGNOFF_DIR)/final.def \
	  || { echo "eco-fxrx-kept: the top's DEF differs from release 1.2's"; exit 1; }
	@echo "eco-fxrx-kept: the top's DEF equals release 1.2's ($$(wc -c < $(ECO_TOP_SIGNOFF_DIR)/final.def) bytes)"

# OWN CHECKS OF THE ECO HIERARCHY
# The routed checks, on the ECO partition and the release's top, with the
# sign-off outputs of the two ECO configurations, in a folder of their own.
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_INTF_SIGNOFF_OUT := $(abspath $(BUILD))/signoff/fxrx_intf_eco
ECO_TOP_SIGNOFF_OUT := $(abspath $(BUILD))/signoff/fxrx_eco
ECO_CHECK_SETTINGS := CHECKS_DIR=$(ECO_CHECKS_DIR) INTF_SIGNOFF_OUT=$(ECO_INTF_SIGNOFF_OUT) \
  FXRX_SIGNOFF_OUT=$(ECO_TOP_SIGNOFF_OUT) CHECK_INTF_VIEW_DIR=$(ECO_INTF_VIEW_DIR)

# The partition's floorplan rules on the ECO's final layout: its ports,
# pins, outline and chains are release 1.2's, and its cells keep to the rows.
.PHONY: eco-fxrx_intf-check-floorplan
eco-fxrx_intf-check-floorplan: $(ECO_INTF_DIR)/6_final.def
	$(INTF_CHECK_FLOORPLAN) --def $(ECO_INTF_DIR)/6_final.def

ECO_ROUTED_CHECKS = \
  "floorplan-fxrx_intf eco-fxrx_intf-check-floorplan" \
  "floorplan-fxrx fxrx-check-floorplan" \
  "scan-shift-fxrx_intf scan-shift-fxrx_intf INTF_SCAN_DB=$(ECO_INTF_DIR)/6_final.odb" \
  "scan-shift-fxrx scan-shift-fxrx FXRX_SCAN_DB=$(FXRX_DIR)/6_final.odb INTF_SCAN_DB=$(ECO_INTF_DIR)/6_final.odb" \
  "reset-fxrx_intf reset-xcheck-fxrx_intf INTF_RESET_NETLIST=$(ECO_INTF_SIGNOFF_OUT)/layout/final.v" \
  "reset-fxrx reset-xcheck-fxrx FXRX_RESET_NETLIST=$(ECO_TOP_SIGNOFF_OUT)/layout/final.v \
    INTF_RESET_NETLIST=$(ECO_INTF_SIGNOFF_OUT)/layout/final.v" \
  "clocks-and-crossings crossing-report HANDOFF_INTF_DIR=$(ECO_INTF_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff" \
  "flat-timing flat-timing" \
  "capture-hold capture-hold" \
  "vt-share vt-share-all FXRX_VT_DEF=$(FXRX_DIR)/6_final.def INTF_VT_DEF=$(ECO_INTF_DIR)/6_final.def \
    INTF_VT_LEF=$(ECO_INTF_VIEW_DIR)/fxrx_intf.lef" \
  "latency latency-fxrx" \
  "ir ir-fxrx" \
  "endpoint-slack endpoint-slack-fxrx" \
  "top-kept eco-fxrx-kept"

.PHONY: eco-checks-routed
eco-checks-routed:
	@failed=""; \
	for check in $(ECO_ROUTED_CHECKS); do \
	  set -- $$check; name=$$1; shift; \
	  echo "=== $$name: make $$* (ECO hierarchy)"; \
	  if $(MAKE) --no-print-directory "$$@" $(ECO_CHECK_SETTINGS); then echo "=== $$name: PASS"; \
	  else echo "=== $$name: FAIL"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the ECO hierarchy failed:$$failed"; exit 1; fi; \
	echo "own checks of the ECO hierarchy: all passed"
