include flow/common/asap7.mk
include tools/simulation.mk

BUILD ?= build
PYTHON ?= python3
CHECKS_DIR := $(abspath $(BUILD))/checks
CHECK_THREADS ?= 3
INTF_DIR ?= $(abspath $(BUILD))/fxrx_intf
FXRX_DIR ?= $(abspath $(BUILD))/fxrx
FLOW_COMMON_DIR ?= $(abspath flow/common)

# Databases and netlists that the checks read. Each check fails when its
# input is missing, and none of them rebuilds a stage of the flow.
INTF_SCAN_DB ?= $(INTF_DIR)/3_place.odb
INTF_RESET_NETLIST ?= $(INTF_DIR)/synth/synth.v
INTF_CTS_DB ?= $(INTF_DIR)/4_cts.odb
FXRX_SCAN_DB ?= $(FXRX_DIR)/3_place.odb
FXRX_RESET_NETLIST ?= $(FXRX_DIR)/synth/synth.v
SRAM_MODEL := rtl/macros/fakeram7_64x256.sv

# Sign-off outputs of both levels, which hold the final netlists, the
# extracted parasitics of each corner and each level's own slack figures
FXRX_SIGNOFF_OUT ?= $(abspath $(BUILD))/signoff/fxrx
INTF_SIGNOFF_OUT ?= $(abspath $(BUILD))/signoff/fxrx_intf
FXRX_BLOCK_INSTANCES := u_intf0 u_intf1 u_intf2 u_intf3
# The partition's timing views that the top's checks read
CHECK_INTF_VIEW_DIR ?= $(INTF_DIR)/views

CHECK_SS_LIBS = $(ASAP7_SS_LIBS) $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib
CHECK_FF_LIBS = $(ASAP7_FF_LIBS) $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib

require = @for file in $(1); do test -s $$file || { echo "$@: $$file is missing"; exit 1; }; done

.PHONY: checks checks-fxrx frozen-equal scan-shift-fxrx_intf scan-shift-fxrx reset-xcheck-fxrx_intf latency-fxrx ir-fxrx endpoint-slack-fxrx \
  reset-xcheck-fxrx clock-report-fxrx_intf clock-report-fxrx flat-timing vt-share-all capture-hold

# The router's sessions of these checks keep to the checks' thread count
scan-shift-fxrx_intf scan-shift-fxrx clock-report-fxrx_intf clock-report-fxrx flat-timing capture-hold: \
  NUM_CORES = $(CHECK_THREADS)

checks: scan-shift-fxrx_intf reset-xcheck-fxrx_intf clock-report-fxrx_intf
checks-fxrx: scan-shift-fxrx reset-xcheck-fxrx clock-report-fxrx flat-timing vt-share-all latency-fxrx

# Every own check on the routed hierarchy, after the whole sign-off runs of
# both levels, whose final netlists, parasitics and netlist simulations some
# of them read. Each check runs whatever the others give; the target fails
# if any of them fails, and names it.
ROUTED_CHECKS = \
  "floorplan-fxrx_intf fxrx_intf-check-floorplan" \
  "floorplan-fxrx fxrx-check-floorplan" \
  "scan-shift-fxrx_intf scan-shift-fxrx_intf INTF_SCAN_DB=$(INTF_DIR)/6_final.odb" \
  "scan-shift-fxrx scan-shift-fxrx FXRX_SCAN_DB=$(FXRX_DIR)/6_final.odb INTF_SCAN_DB=$(INTF_DIR)/6_final.odb" \
  "reset-fxrx_intf reset-xcheck-fxrx_intf INTF_RESET_NETLIST=$(INTF_SIGNOFF_OUT)/layout/final.v" \
  "reset-fxrx reset-xcheck-fxrx FXRX_RESET_NETLIST=$(FXRX_SIGNOFF_OUT)/layout/final.v \
    INTF_RESET_NETLIST=$(INTF_SIGNOFF_OUT)/layout/final.v" \
  "clocks-and-crossings crossing-report" \
  "flat-timing flat-timing" \
  "vt-share vt-share-all FXRX_VT_DEF=$(FXRX_DIR)/6_final.def INTF_VT_DEF=$(INTF_DIR)/6_final.def" \
  "latency latency-fxrx" \
  "ir ir-fxrx" \
  "endpoint-slack endpoint-slack-fxrx" \
  "capture-hold capture-hold"

.PHONY: checks-routed
checks-routed:
	@failed=""; \
	for check in $(ROUTED_CHECKS); do \
	  set -- $$check; name=$$1; shift; \
	  echo "=== $$name: make $$*"; \
	  if $(MAKE) --no-print-directory "$$@"; then echo "=== $$name: PASS"; \
	  else echo "=== $$name: FAIL"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# CELL MODELS
# The kit has behavioural models of its RVT cells only. LVT and SLVT cells
# have the same functions, so their models are renamed copies made here.
ASAP7_MODEL_FILES := $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
CHECK_MODELS := $(CHECKS_DIR)/models/asap7_R.v $(CHECKS_DIR)/models/asap7_L.v $(CHECKS_DIR)/models/asap7_SL.v

$(CHECKS_DIR)/models/asap7_%.v: $(ASAP7_MODEL_FILES)
	@test -n "$(ASAP7_MODEL_FILES)" || { echo "no cell models in $(ASAP7_DIR)/verilog/stdcell"; exit 1; }
	mkdir -p $(@D)
	for file in $(ASAP7_MODEL_FILES); do sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$file; done > $@

# SCAN SHIFT
# $(call scan_shift,TOP,DIR,NETLISTS,MODELS): chains traced in the netlist,
# then shifted in simulation against their traced lengths and inversions
scan_shift = $(PYTHON) scripts/scan_shift.py trace --netlist $(3) --top $(1) --chains 8 \
    --out $(2)/chains.json --plusargs $(2)/chains.args && \
  printf '%s\n' $(CHECK_MODELS) $(4) $(3) tests/scan/scan_checker.sv tests/scan/$(1)_scan_tb.sv \
    '-f $(2)/chains.args' > $(2)/files.f && \
  $(call simulate_netlist,$(2)/files.f,$(1)_scan_tb,$(2)/sim.log) && \
  $(PYTHON) scripts/scan_shift.py judge --chains-file $(2)/chains.json --log $(2)/sim.log

scan-shift-fxrx_intf: $(CHECK_MODELS)
	$(call require,$(INTF_SCAN_DB))
	mkdir -p $(CHECKS_DIR)/fxrx_intf/scan
	DB=$(INTF_SCAN_DB) NETLIST=$(CHECKS_DIR)/fxrx_intf/scan/fxrx_intf.v \
	  $(call pnr_script,$(FLOW_COMMON_DIR)/write_netlist.tcl,$(CHECKS_DIR)/fxrx_intf/scan/netlist.log)
	$(call scan_shift,fxrx_intf,$(CHECKS_DIR)/fxrx_intf/scan,$(CHECKS_DIR)/fxrx_intf/scan/fxrx_intf.v,)

# The top's chains run through the partition netlist of the same stage
scan-shift-fxrx: $(CHECK_MODELS)
	$(call require,$(FXRX_SCAN_DB) $(INTF_SCAN_DB))
	mkdir -p $(CHECKS_DIR)/fxrx/scan
	DB=$(FXRX_SCAN_DB) NETLIST=$(CHECKS_DIR)/fxrx/scan/fxrx.v \
	  $(call pnr_script,$(FLOW_COMMON_DIR)/write_netlist.tcl,$(CHECKS_DIR)/fxrx/scan/netlist.log)
	DB=$(INTF_SCAN_DB) NETLIST=$(CHECKS_DIR)/fxrx/scan/fxrx_intf.v \
	  $(call pnr_script,$(FLOW_COMMON_DIR)/write_netlist.tcl,$(CHECKS_DIR)/fxrx/scan/netlist_intf.log)
	$(call scan_shift,fxrx,$(CHECKS_DIR)/fxrx/scan,\
	  $(CHECKS_DIR)/fxrx/scan/fxrx.v $(CHECKS_DIR)/fxrx/scan/fxrx_intf.v,$(SRAM_MODEL))

# RESET
INTF_CONTROL_OUTPUTS := wrd_valid wrd_sof oh_valid oh_instance sts_state sts_member_valid
FXRX_CONTROL_OUTPUTS := $(foreach s,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,egr$(s)_valid egr$(s)_sof) \
  oam_valid oam_instance ring_out

# $(call reset_xcheck,TOP,DIR,NETLISTS,OUTPUTS)
reset_xcheck = mkdir -p $(2) && \
  printf '%s\n' $(CHECK_MODELS) $(3) tests/reset/xcheck_monitor.sv tests/reset/$(1)_reset_tb.sv \
    > $(2)/files.f && \
  $(call simulate_netlist,$(2)/files.f,$(1)_reset_tb,$(2)/sim.log) && \
  $(PYTHON) scripts/reset_xcheck.py --log $(2)/sim.log --outputs $(4)

reset-xcheck-fxrx_intf: $(CHECK_MODELS)
	$(call require,$(INTF_RESET_NETLIST))
	$(call reset_xcheck,fxrx_intf,$(CHECKS_DIR)/fxrx_intf/reset,$(INTF_RESET_NETLIST),$(INTF_CONTROL_OUTPUTS))

# The top runs with the partition netlist and the SRAM model
reset-xcheck-fxrx: $(CHECK_MODELS)
	$(call require,$(FXRX_RESET_NETLIST) $(INTF_RESET_NETLIST))
	$(call reset_xcheck,fxrx,$(CHECKS_DIR)/fxrx/reset,\
	  $(FXRX_RESET_NETLIST) $(INTF_RESET_NETLIST) $(SRAM_MODEL),$(FXRX_CONTROL_OUTPUTS))

# CLOCK TREES
# A database with a tree but no routing gets placement estimates, with the
# clock nets on the layer that the tree was built for. A routed one can be
# given its extracted parasitics instead (INTF_CLOCK_SPEF).
INTF_CLOCK_SPEF ?=
CLOCK_WIRE_LAYER ?= M5

# $(call clock_report,LEVEL,DB,SDC,SPEF)
clock_report = mkdir -p $(CHECKS_DIR)/$(1)/clocks && \
  for corner in SS FF; do \
    libs="$(ASAP7_SS_LIBS)"; [ $$corner = FF ] && libs="$(ASAP7_FF_LIBS)"; \
    DB=$(2) SDC=$(3) LIB_FILES="$$libs" RC_SCRIPT=$(ASAP7_DIR)/setRC.tcl \
      CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) $(if $(4),SPEF="- $(4)") \
      REPORT=$(CHECKS_DIR)/$(1)/clocks/arrivals_$$corner.tsv \
      $(call pnr_script,scripts/clock_report.tcl,$(CHECKS_DIR)/$(1)/clocks/report_$$corner.log) || exit 1; \
  done && \
  $(PYTHON) scripts/clock_report.py --ss $(CHECKS_DIR)/$(1)/clocks/arrivals_SS.tsv \
    --ff $(CHECKS_DIR)/$(1)/clocks/arrivals_FF.tsv --report $(CHECKS_DIR)/$(1)/clocks/crossings.rpt

clock-report-fxrx_intf:
	$(call require,$(INTF_CTS_DB) $(INTF_CLOCK_SPEF))
	@$(call clock_report,fxrx_intf,$(INTF_CTS_DB),$(abspath constraints/fxrx_intf.func.sdc),$(INTF_CLOCK_SPEF))

# The top is judged flat, with each partition copy's registers in place,
# from the final netlists and parasitics of both levels.
clock-report-fxrx:
	$(call require,$(FXRX_SIGNOFF_OUT)/layout/final.v $(INTF_SIGNOFF_OUT)/layout/final.v \
	  $(foreach corner,SS FF,$(FXRX_SIGNOFF_OUT)/parasitics/$(corner).spef $(INTF_SIGNOFF_OUT)/parasitics/$(corner).spef))
	mkdir -p $(CHECKS_DIR)/fxrx/clocks
	@for corner in SS FF; do \
	  libs="$(CHECK_SS_LIBS)"; [ $$corner = FF ] && libs="$(CHECK_FF_LIBS)"; \
	  spef="- $(FXRX_SIGNOFF_OUT)/parasitics/$$corner.spef"; \
	  for instance in $(FXRX_BLOCK_INSTANCES); do spef="$$spef $$instance $(INTF_SIGNOFF_OUT)/parasitics/$$corner.spef"; done; \
	  LEF_FILES="$(ASAP7_LEFS) $(ASAP7_DIR)/lef/fakeram7_64x256.lef" LIB_FILES="$$libs" TOP=fxrx \
	    NETLISTS="$(INTF_SIGNOFF_OUT)/layout/final.v $(FXRX_SIGNOFF_OUT)/layout/final.v" SPEF="$$spef" \
	    SDC=$(abspath constraints/fxrx.func.sdc) REPORT=$(CHECKS_DIR)/fxrx/clocks/arrivals_$$corner.tsv \
	    $(call pnr_script,scripts/clock_report.tcl,$(CHECKS_DIR)/fxrx/clocks/report_$$corner.log) || exit 1; \
	done
	$(PYTHON) scripts/clock_report.py --ss $(CHECKS_DIR)/fxrx/clocks/arrivals_SS.tsv \
	  --ff $(CHECKS_DIR)/fxrx/clocks/arrivals_FF.tsv --report $(CHECKS_DIR)/fxrx/clocks/crossings.rpt

# FLAT TIMING
# One session for each mode and corner, so that no view mixes corners
flat-timing:
	$(call require,$(FXRX_SIGNOFF_OUT)/layout/final.v $(INTF_SIGNOFF_OUT)/layout/final.v \
	  $(foreach corner,SS FF,$(FXRX_SIGNOFF_OUT)/parasitics/$(corner).spef $(INTF_SIGNOFF_OUT)/parasitics/$(corner).spef) \
	  $(FXRX_SIGNOFF_OUT)/report.json $(INTF_SIGNOFF_OUT)/report.json)
	mkdir -p $(CHECKS_DIR)/flat
	rm -f $(CHECKS_DIR)/flat/flat_timing.tsv
	@for mode in func shift; do for corner in SS FF; do \
	  libs="$(CHECK_SS_LIBS)"; [ $$corner = FF ] && libs="$(CHECK_FF_LIBS)"; \
	  LEF_FILES="$(ASAP7_LEFS) $(ASAP7_DIR)/lef/fakeram7_64x256.lef" LIB_FILES="$$libs" TOP=fxrx \
	    TOP_NETLIST=$(FXRX_SIGNOFF_OUT)/layout/final.v BLOCK_NETLIST=$(INTF_SIGNOFF_OUT)/layout/final.v \
	    TOP_SPEF=$(FXRX_SIGNOFF_OUT)/parasitics/$$corner.spef BLOCK_SPEF=$(INTF_SIGNOFF_OUT)/parasitics/$$corner.spef \
	    BLOCK_INSTANCES="$(FXRX_BLOCK_INSTANCES)" SDC=$(abspath constraints/fxrx.$$mode.sdc) \
	    MODE=$$mode CORNER=$$corner REPORT=$(CHECKS_DIR)/flat/flat_timing.tsv PORT_GROUPS='ing* egr*' \
	    $(call pnr_script,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat/flat_$${mode}_$$corner.log) || exit 1; \
	done; done
	$(PYTHON) scripts/flat_compare.py --flat $(CHECKS_DIR)/flat/flat_timing.tsv \
	  --level fxrx=$(FXRX_SIGNOFF_OUT) --level fxrx_intf=$(INTF_SIGNOFF_OUT)

# CAPTURE HOLD
# A capture cycle under scan_mode: one clk_scan pulse with scan_en low, through
# every clock mux, flat with each partition copy in place, one session for each
# corner. Every endpoint with negative hold slack is a miss.
CAPTURE_CORNERS ?= SS FF

capture-hold:
	$(call require,$(FXRX_SIGNOFF_OUT)/layout/final.v $(INTF_SIGNOFF_OUT)/layout/final.v \
	  $(foreach corner,$(CAPTURE_CORNERS),$(FXRX_SIGNOFF_OUT)/parasitics/$(corner).spef $(INTF_SIGNOFF_OUT)/parasitics/$(corner).spef))
	mkdir -p $(CHECKS_DIR)/capture
	@for corner in $(CAPTURE_CORNERS); do \
	  libs="$(CHECK_SS_LIBS)"; [ $$corner = FF ] && libs="$(CHECK_FF_LIBS)"; \
	  LEF_FILES="$(ASAP7_LEFS) $(ASAP7_DIR)/lef/fakeram7_64x256.lef" LIB_FILES="$$libs" TOP=fxrx \
	    TOP_NETLIST=$(FXRX_SIGNOFF_OUT)/layout/final.v BLOCK_NETLIST=$(INTF_SIGNOFF_OUT)/layout/final.v \
	    TOP_SPEF=$(FXRX_SIGNOFF_OUT)/parasitics/$$corner.spef BLOCK_SPEF=$(INTF_SIGNOFF_OUT)/parasitics/$$corner.spef \
	    BLOCK_INSTANCES="$(FXRX_BLOCK_INSTANCES)" SDC=$(abspath constraints/fxrx.capture.sdc) \
	    CORNER=$$corner HOLD_FLOOR=0 REPORT=$(CHECKS_DIR)/capture/hold_$$corner.tsv \
	    $(call pnr_script,scripts/capture_hold.tcl,$(CHECKS_DIR)/capture/capture_$$corner.log) || exit 1; \
	done
	$(PYTHON) scripts/capture_hold.py $(foreach corner,$(CAPTURE_CORNERS),--corner $(corner) $(CHECKS_DIR)/capture/hold_$(corner).tsv) \
	  --summary $(CHECKS_DIR)/capture/summary.txt

# THRESHOLD SHARE AND UTILIZATION OF BOTH LEVELS
# Each partition counts once for every instance the top holds
FXRX_VT_DEF ?= $(FXRX_DIR)/3_place.def
INTF_VT_DEF ?= $(INTF_DIR)/3_place.def
INTF_VT_LEF ?= $(INTF_DIR)/views/fxrx_intf.lef

vt-share-all:
	$(call require,$(FXRX_VT_DEF) $(INTF_VT_DEF) $(INTF_VT_LEF))
	mkdir -p $(CHECKS_DIR)/vt
	$(PYTHON) scripts/vt_share_all.py --top fxrx=$(FXRX_VT_DEF) --block fxrx_intf=$(INTF_VT_DEF) \
	  --lef $(ASAP7_LEFS) $(ASAP7_DIR)/lef/fakeram7_64x256.lef $(INTF_VT_LEF) \
	  --limit 35 --report $(CHECKS_DIR)/vt/all_levels.txt

# LATENCY OVER RELOCKS
# The bench's relock runs on the final netlist, from each start that the
# sign-off's netlist simulation gives them, relock three times with random
# interface skews. Their latency lines are judged against the 12-cycle limit
# and for equality over the relocks of each run.
LATENCY_LOGS ?= $(FXRX_SIGNOFF_OUT)/gatesim/final/run.test=relock*.log

latency-fxrx:
	mkdir -p $(CHECKS_DIR)/latency
	$(PYTHON) scripts/latency_report.py --logs '$(LATENCY_LOGS)' --limit 12 \
	  --report $(CHECKS_DIR)/latency/relocks.txt

# IR DROP OF THE HIERARCHY
# The top's grid with the workload's cell power, each partition's own run's
# power drawn through its supply pins and 3 mW for each SRAM, fed along the
# top's supply pins. The top's drop is held to its 1.5% share, and its drop
# at the partitions' pins plus the partition's own drop to the 3% of a rail.
FXRX_IR_DB ?= $(FXRX_DIR)/6_final.odb
IR_TOP_LIMIT_PCT ?= 1.5
IR_SUM_LIMIT_PCT ?= 3.0
IR_SOURCE_STEP ?= 10.8
IR_VOLTS ?= 0.7

ir-fxrx:
	$(call require,$(FXRX_IR_DB) $(FXRX_SIGNOFF_OUT)/power/instances.tsv $(INTF_SIGNOFF_OUT)/report.json)
	mkdir -p $(CHECKS_DIR)/ir
	@partition_mw=$$($(PYTHON) -c "import json,sys; f=json.load(open(sys.argv[1]))['figures']; print(f['power_mw'])" \
	    $(INTF_SIGNOFF_OUT)/report.json) && \
	partition_pct=$$($(PYTHON) -c "import json,sys; f=json.load(open(sys.argv[1]))['figures']; print(f['ir_drop_pct'])" \
	    $(INTF_SIGNOFF_OUT)/report.json) && \
	echo "ir: partition $$partition_mw mW, own drop $$partition_pct %" && \
	for net in VDD VSS; do \
	  DB=$(FXRX_IR_DB) LIB_FILES="$(ASAP7_TT_LIBS) $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib $(CHECK_INTF_VIEW_DIR)/fxrx_intf_TT.lib" \
	    RC_SCRIPT=flow/fxrx/layer_rc.tcl POWER_TSV=$(FXRX_SIGNOFF_OUT)/power/instances.tsv \
	    PARTITION_MASTER=fxrx_intf PARTITION_MW=$$partition_mw SRAM_MASTER=fakeram7_64x256 SRAM_MW=3 \
	    NET=$$net VOLTS=$(IR_VOLTS) SOURCE_STEP=$(IR_SOURCE_STEP) WORK_DIR=$(CHECKS_DIR)/ir \
	    TOP_LIMIT_PCT=$(IR_TOP_LIMIT_PCT) PARTITION_DROP_PCT=$$partition_pct SUM_LIMIT_PCT=$(IR_SUM_LIMIT_PCT) \
	    $(call pnr_script,scripts/ir_hierarchy.tcl,$(CHECKS_DIR)/ir/$$net.log) || exit 1; \
	  cat $(CHECKS_DIR)/ir/$$net.rpt; \
	done

# SLACK BY KIND OF ENDPOINT
# The top's func setup slack ends on the lockup latches, which borrow; this
# lists the worst slack of flip-flops, SRAM pins, latches, partition pins and
# ports apart, for each mode at SS and FF, on the routed top.
FXRX_SLACK_DB ?= $(FXRX_DIR)/6_final.odb
FXRX_SLACK_SPEF ?= $(FXRX_DIR)/6_final.spef

endpoint-slack-fxrx:
	$(call require,$(FXRX_SLACK_DB) $(FXRX_SLACK_SPEF))
	mkdir -p $(CHECKS_DIR)/slack
	rm -f $(CHECKS_DIR)/slack/endpoints.tsv
	@for mode in func shift; do for corner in SS FF; do \
	  libs="$(CHECK_SS_LIBS) $(CHECK_INTF_VIEW_DIR)/fxrx_intf_SS.lib"; \
	  [ $$corner = FF ] && libs="$(CHECK_FF_LIBS) $(CHECK_INTF_VIEW_DIR)/fxrx_intf_FF.lib"; \
	  DB=$(FXRX_SLACK_DB) SPEF=$(FXRX_SLACK_SPEF) LIB_FILES="$$libs" SDC=$(abspath constraints/fxrx.$$mode.sdc) \
	    CORNER=$$corner MODE=$$mode REPORT=$(CHECKS_DIR)/slack/endpoints.tsv \
	    $(call pnr_script,scripts/endpoint_slack.tcl,$(CHECKS_DIR)/slack/$${mode}_$$corner.log) || exit 1; \
	done; done
	@cat $(CHECKS_DIR)/slack/endpoints.tsv

# FROZEN RTL
# The current RTL against the frozen RTL of release 1.0 (scripts/frozen_equal.sh):
# a sequential proof of the one module that has changed since.
FROZEN_RTL_COMMIT ?= 34d370c
.PHONY: frozen-equal
frozen-equal:
	bash scripts/frozen_equal.sh $(FROZEN_RTL_COMMIT) $(CHECKS_DIR)/frozen
