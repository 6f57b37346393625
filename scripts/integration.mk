# FIGURES OF THE INTEGRATION NOTES
# The routed pins of both levels by edge and layer, and the objects and paths
# that each timing exception of both levels matches, in both modes, on the
# routed databases.
INTEGRATION_DIR := $(abspath $(BUILD))/integration
INTEGRATION_THREADS ?= 1

.PHONY: pin-map exception-paths shift-output-hold
exception-paths shift-output-hold: NUM_CORES = $(INTEGRATION_THREADS)

pin-map:
	$(call require,$(FXRX_DIR)/6_final.def $(INTF_DIR)/views/fxrx_intf.lef)
	mkdir -p $(INTEGRATION_DIR)
	$(PYTHON) scripts/pin_map.py --def $(FXRX_DIR)/6_final.def --out $(INTEGRATION_DIR)/pins_fxrx.txt
	$(PYTHON) scripts/pin_map.py --lef $(INTF_DIR)/views/fxrx_intf.lef --macro fxrx_intf \
	  --out $(INTEGRATION_DIR)/pins_fxrx_intf.txt

# The top reads the partition's SS timing view.
exception-paths:
	$(call require,$(foreach level,$(INTF_DIR) $(FXRX_DIR),$(level)/6_final.odb $(level)/6_final.spef) \
	  $(INTF_DIR)/views/fxrx_intf_SS.lib)
	mkdir -p $(INTEGRATION_DIR)
	for mode in func shift; do \
	  DB=$(INTF_DIR)/6_final.odb SPEF=$(INTF_DIR)/6_final.spef SDC=$(abspath constraints/fxrx_intf.$$mode.sdc) \
	    LIB_FILES="$(ASAP7_SS_LIBS)" REPORT=$(INTEGRATION_DIR)/exceptions_fxrx_intf.$$mode.txt \
	    $(call pnr_script,scripts/exception_paths.tcl,$(INTEGRATION_DIR)/exceptions_fxrx_intf.$$mode.log); \
	  DB=$(FXRX_DIR)/6_final.odb SPEF=$(FXRX_DIR)/6_final.spef SDC=$(abspath constraints/fxrx.$$mode.sdc) \
	    LIB_FILES="$(CHECK_SS_LIBS) $(INTF_DIR)/views/fxrx_intf_SS.lib" REPORT=$(INTEGRATION_DIR)/exceptions_fxrx.$$mode.txt \
	    $(call pnr_script,scripts/exception_paths.tcl,$(INTEGRATION_DIR)/exceptions_fxrx.$$mode.log); \
	done

# The top reads each partition's timing view of the corner.
shift-output-hold:
	$(call require,$(FXRX_DIR)/6_final.odb $(FXRX_DIR)/6_final.spef \
	  $(INTF_DIR)/views/fxrx_intf_SS.lib $(INTF_DIR)/views/fxrx_intf_FF.lib)
	mkdir -p $(INTEGRATION_DIR)
	rm -f $(INTEGRATION_DIR)/shift_output_hold.tsv
	for corner in SS FF; do \
	  libs="$(CHECK_SS_LIBS) $(INTF_DIR)/views/fxrx_intf_SS.lib"; \
	  [ $$corner = FF ] && libs="$(CHECK_FF_LIBS) $(INTF_DIR)/views/fxrx_intf_FF.lib"; \
	  DB=$(FXRX_DIR)/6_final.odb SPEF=$(FXRX_DIR)/6_final.spef LIB_FILES="$$libs" \
	    SDC=$(abspath constraints/fxrx.shift.sdc) CORNER=$$corner REPORT=$(INTEGRATION_DIR)/shift_output_hold.tsv \
	    $(call pnr_script,scripts/shift_output_hold.tcl,$(INTEGRATION_DIR)/shift_output_hold_$$corner.log) || exit 1; \
	done
	cat $(INTEGRATION_DIR)/shift_output_hold.tsv
