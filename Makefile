# Shanxite-FXRX build

BUILD ?= build
NUM_CORES ?= 8

.PHONY: all help ci signoff layouts
all: help

# Landing checks, as CI runs them
ci:
	bash scripts/ci.sh

help:
	@echo "targets: see README.rst"

# Both levels to GDS in order: the partition, its timing views and its clock
# report, which the top's placement and clock tree read, then the top.
layouts:
	$(MAKE) fxrx_intf-signoff-files fxrx_intf-views
	$(MAKE) fxrx_intf-clock-report INTF_REPORT_STAGE=6_final
	$(MAKE) fxrx-signoff-files

# The whole sign-off of the partition, then of the top, whose levels check
# reads the partition's run
signoff: layouts
	signoff run signoff/fxrx_intf.toml -j $(NUM_CORES)
	signoff run signoff/fxrx.toml -j $(NUM_CORES)

-include tools/tools.mk
-include flow/fxrx_intf.mk
-include flow/fxrx.mk
-include tb/bench.mk
-include scripts/checks.mk
-include flow/handoff.mk
-include scripts/integration.mk
