include flow/common/asap7.mk

BUILD ?= build
PYTHON ?= python3
TCLSH ?= tclsh
FLOW_COMMON_DIR ?= $(abspath flow/common)
HANDOFF_DIR := $(abspath $(BUILD))/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 3
HANDOFF_STAGE ?= 6_final
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SRAM_LIB := $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib

# The routed databases that the flows of both levels leave
HANDOFF_INTF_DIR ?= $(abspath $(BUILD))/fxrx_intf
HANDOFF_FXRX_DIR ?= $(abspath $(BUILD))/fxrx
handoff_inputs = $(foreach suffix,odb gds v spef,$(1)/$(HANDOFF_STAGE).$(suffix))

# The top's models take the SRAM's typical view and the partition's hand-off
# model of the same corner.
handoff_fxrx_intf_libs =
handoff_fxrx_libs = $(HANDOFF_SRAM_LIB) $(HANDOFF_DIR)/fxrx_intf/fxrx_intf_$(1).lib

.PHONY: handoff handoff-fxrx_intf handoff-fxrx
handoff handoff-fxrx_intf handoff-fxrx: NUM_CORES = $(HANDOFF_THREADS)

handoff: handoff-fxrx_intf handoff-fxrx

# LAYOUT, NETLIST, PARASITICS
# $(call handoff_copy,NAME,LAYOUT_DIR). The kit has one set of extraction
# rules, so every corner takes the same SPEF.
handoff_copy = mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1) && \
  cp $(2)/$(HANDOFF_STAGE).gds $(HANDOFF_DIR)/$(1)/$(1).gds && \
  cp $(2)/$(HANDOFF_STAGE).v $(HANDOFF_DIR)/$(1)/$(1).v && \
  $(foreach corner,$(HANDOFF_CORNERS),cp $(2)/$(HANDOFF_STAGE).spef $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef &&) true

# CONSTRAINTS
# $(call handoff_sdc,NAME,LAYOUT_DIR,MODE,CORNER): the clock arrivals of the
# routed layout, then the mode's constraints written out with the port budgets
# as plain delays. The budgets count from the tree's arrival, which differs by
# corner, so each mode gets one file for each corner. The functional mode also
# gets the variant without driving cells that the timing models are written
# from.
handoff_sdc = DB=$(2)/$(HANDOFF_STAGE).odb SPEF=$(2)/$(HANDOFF_STAGE).spef \
    SDC=$(abspath constraints/$(1).$(3).sdc) LIB_FILES="$(ASAP7_$(4)_LIBS) $(call handoff_$(1)_libs,$(4))" \
    DESIGN=$(1) STAGE=$(HANDOFF_STAGE) MODE=$(3) CORNER=$(4) REPORT=$(HANDOFF_WORK)/$(1)/$(3).$(4).arrivals \
    $(call pnr_script,$(FLOW_COMMON_DIR)/clock_means.tcl,$(HANDOFF_WORK)/$(1)/$(3).$(4).arrivals.log) && \
  $(TCLSH) scripts/handoff_sdc.tcl constraints/$(1).$(3).sdc $(HANDOFF_WORK)/$(1)/$(3).$(4).arrivals \
    $(HANDOFF_DIR)/$(1)/$(1).$(3).$(4).sdc && \
  $(if $(filter func,$(3)),$(TCLSH) scripts/handoff_sdc.tcl constraints/$(1).$(3).sdc \
    $(HANDOFF_WORK)/$(1)/$(3).$(4).arrivals $(HANDOFF_WORK)/$(1)/view.$(4).sdc view,true)

# TIMING MODELS AND ABSTRACT
# $(call handoff_view,NAME,LAYOUT_DIR,CORNER,FORWARDED_CLOCKS): one timing
# model, in a session of its own, from the functional constraints without
# driving cells. The SS session also writes the abstract.
handoff_view = DB=$(2)/$(HANDOFF_STAGE).odb SPEF=$(2)/$(HANDOFF_STAGE).spef SDC=$(HANDOFF_WORK)/$(1)/view.$(3).sdc \
    LIB_FILES="$(ASAP7_$(3)_LIBS) $(call handoff_$(1)_libs,$(3))" FLOW_COMMON_DIR=$(FLOW_COMMON_DIR) \
    LIBRARY_NAME=$(1)_$(3) CELL_NAME=$(1) LIB=$(HANDOFF_DIR)/$(1)/$(1)_$(3).lib \
    LEF=$(if $(filter SS,$(3)),$(HANDOFF_DIR)/$(1)/$(1).lef) \
    FORWARDED_CLOCKS="$(4)" FORWARDED_REPORT=$(HANDOFF_WORK)/$(1)/forwarded.$(3).txt \
    $(call pnr_script,$(FLOW_COMMON_DIR)/write_handoff_views.tcl,$(HANDOFF_WORK)/$(1)/view.$(3).log)

# $(call handoff_level,NAME,LAYOUT_DIR,FORWARDED_CLOCKS)
define handoff_level
	@for file in $(call handoff_inputs,$(2)); do test -s $$file || { echo "$@: $$file is missing"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	$(call handoff_copy,$(1),$(2))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(1),$(2),$(mode),$(corner)) && )) true
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(1),$(2),$(corner),$(3)) && ) true
endef

handoff-fxrx_intf:
	$(call handoff_level,fxrx_intf,$(HANDOFF_INTF_DIR),)
	$(PYTHON) scripts/handoff_views.py summary --design fxrx_intf --gds $(HANDOFF_DIR)/fxrx_intf/fxrx_intf.gds \
	  --lef $(HANDOFF_DIR)/fxrx_intf/fxrx_intf.lef \
	  --libs $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fxrx_intf/fxrx_intf_$(corner).lib) \
	  --require-related clk_core clk_div2 clk_div4 --report $(HANDOFF_DIR)/fxrx_intf/views.txt

# $(call handoff_forwarded_check,CORNER): the top's model in a wrapper, with
# clk_oam a generated clock on its pin and the OAM budgets against it, as chip
# integration will time it. OpenROAD runs it, because the router's own timer
# traces no generated clock through a model's arc.
OPENROAD ?= openroad
handoff_forwarded_check = LEF_FILES="$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(HANDOFF_DIR)/fxrx/fxrx.lef" \
    WORK_DIR=$(HANDOFF_WORK)/fxrx CELL_NAME=fxrx LIB=$(HANDOFF_DIR)/fxrx/fxrx_$(1).lib \
    MASTER_CLOCK=clk_core MASTER_PERIOD=888.9 DIVIDE_BY=4 FORWARDED_CLOCK=clk_oam \
    FORWARDED_INPUT=oam_ready FORWARDED_OUTPUT=oam_valid FORWARDED_BUDGET=1400 \
    REPORT=$(HANDOFF_DIR)/fxrx/forwarded_$(1).txt \
    $(OPENROAD) -no_init -threads $(HANDOFF_THREADS) -exit $(FLOW_COMMON_DIR)/check_forwarded_model.tcl \
    > $(HANDOFF_WORK)/fxrx/forwarded_check.$(1).log 2>&1 \
    || { tail -20 $(HANDOFF_WORK)/fxrx/forwarded_check.$(1).log; cat $(HANDOFF_DIR)/fxrx/forwarded_$(1).txt; exit 1; }

# The OAM port is timed against clk_oam, the forwarded clk_div4, while the
# model relates its registers to clk_core. Its arcs are moved to clk_oam, and
# clk_oam gets its delay from clk_core (scripts/handoff_views.py).
handoff-fxrx: handoff-fxrx_intf
	$(call handoff_level,fxrx,$(HANDOFF_FXRX_DIR),clk_oam)
	$(foreach corner,$(HANDOFF_CORNERS),$(PYTHON) scripts/handoff_views.py forward \
	  --lib $(HANDOFF_DIR)/fxrx/fxrx_$(corner).lib --port clk_oam --master clk_core \
	  --ports 'oam_.*' --forwarded $(HANDOFF_WORK)/fxrx/forwarded.$(corner).txt && ) true
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_forwarded_check,$(corner)) && ) true
	$(PYTHON) scripts/handoff_views.py summary --design fxrx --gds $(HANDOFF_DIR)/fxrx/fxrx.gds \
	  --cells fxrx_intf=4 --stubs fakeram7_64x256=16 --lef $(HANDOFF_DIR)/fxrx/fxrx.lef \
	  --libs $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fxrx/fxrx_$(corner).lib) \
	  --require-related clk_core clk_ring clk_oam --report $(HANDOFF_DIR)/fxrx/views.txt
	@for corner in $(HANDOFF_CORNERS); do echo "forwarded clock at $$corner"; cat $(HANDOFF_DIR)/fxrx/forwarded_$$corner.txt; done

# CROSSING REPORT
# The routed top read flat, with each partition copy's netlist and
# parasitics in place, one session for each corner. The report groups the
# register pairs between clk_core and the divided clocks by crossing and
# judges their arrival difference; the crossings to clk_ring and from the
# reset ports are listed with their bounds.
CROSSING_DIR := $(HANDOFF_DIR)/crossings
CROSSING_LIMIT ?= 100
CROSSING_INSTANCES := u_intf0 u_intf1 u_intf2 u_intf3
CROSSING_SDC ?= $(abspath constraints/fxrx.func.sdc)

.PHONY: crossing-report
crossing-report: NUM_CORES = $(HANDOFF_THREADS)
crossing-report:
	@for file in $(foreach dir,$(HANDOFF_FXRX_DIR) $(HANDOFF_INTF_DIR),$(dir)/$(HANDOFF_STAGE).v $(dir)/$(HANDOFF_STAGE).spef); do \
	  test -s $$file || { echo "$@: $$file is missing"; exit 1; }; done
	mkdir -p $(CROSSING_DIR)
	$(foreach corner,SS FF,LEF_FILES="$(ASAP7_LEFS) $(ASAP7_DIR)/lef/fakeram7_64x256.lef" \
	  LIB_FILES="$(ASAP7_$(corner)_LIBS) $(HANDOFF_SRAM_LIB)" TOP=fxrx \
	  NETLISTS="$(HANDOFF_INTF_DIR)/$(HANDOFF_STAGE).v $(HANDOFF_FXRX_DIR)/$(HANDOFF_STAGE).v" \
	  SPEF="- $(HANDOFF_FXRX_DIR)/$(HANDOFF_STAGE).spef $(foreach instance,$(CROSSING_INSTANCES),$(instance) $(HANDOFF_INTF_DIR)/$(HANDOFF_STAGE).spef)" \
	  SDC=$(CROSSING_SDC) GENERATOR=u_clkgen. ASYNC_CLOCKS=clk_ring RESET_PORTS="rst_core_n rst_oam_n rst_ring_n" \
	  REPORT=$(CROSSING_DIR)/arrivals_$(corner).tsv \
	  $(call pnr_script,scripts/clock_report.tcl,$(CROSSING_DIR)/arrivals_$(corner).log) && ) true
	$(PYTHON) scripts/clock_report.py --ss $(CROSSING_DIR)/arrivals_SS.tsv --ff $(CROSSING_DIR)/arrivals_FF.tsv \
	  --by-crossing --generator u_clkgen. --dividers 'u_clkgen\.divide[24]\b' \
	  --root 'u_clkgen\.divided_held\b' --limit $(CROSSING_LIMIT) \
	  --layout "fxrx $(HANDOFF_STAGE) ($$(stat -c %y $(HANDOFF_FXRX_DIR)/$(HANDOFF_STAGE).odb | cut -c1-16)), fxrx_intf $(HANDOFF_STAGE) ($$(stat -c %y $(HANDOFF_INTF_DIR)/$(HANDOFF_STAGE).odb | cut -c1-16))" \
	  --report $(CROSSING_DIR)/crossings.rpt
