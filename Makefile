# Shanxite-FXRX build

BUILD ?= build
# The layouts repeat exactly only at one thread count, so every stage of the
# flow runs on six. The sign-off runs take more jobs.
NUM_CORES ?= 6
SIGNOFF_JOBS ?= 12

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

# The whole sign-off: both levels rebuilt, the partition's run first, since
# the top's levels check reads it, then the project's own checks of the routed
# hierarchy. Each run writes its figures to runs/signoff.csv, to be committed
# with the layouts' scripts. A level that is not signed off does not stop the
# rest; the target fails at the end.
signoff: layouts
	@status=0; \
	signoff run signoff/fxrx_intf.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/fxrx.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) checks-routed || status=1; \
	exit $$status

-include tools/tools.mk
-include flow/fxrx_intf.mk
-include flow/fxrx.mk
-include tb/bench.mk
-include scripts/checks.mk
-include flow/handoff.mk
-include scripts/integration.mk
