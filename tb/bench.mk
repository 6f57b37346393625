BENCH_DIR := $(BUILD)/bench
BENCH_TB := tb/fxrx_tb_pkg.sv tb/fxrx_tb_source.sv tb/fxrx_tb_egress.sv tb/fxrx_tb_oam.sv tb/fxrx_tb_ring.sv tb/fxrx_tb.sv
BENCH_RTL := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/macros/*.sv)
FLOW_HOME ?= /opt/orfs/flow
# kit cells that the RTL instantiates, from the platform's own models
BENCH_CELLS := $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v))
# one entry a run: the test, then further plusargs after commas
BENCH_RUNS := workload relock lock_order skew member fec gaps oam ring resets relock,seed=2 offsets
BENCH_PERIOD := 0.8889
BENCH_THREADS := 2
BENCH_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ZERODLY --x-initial unique --x-assign unique --top-module fxrx_tb -Irtl

.PHONY: bench bench-one bench-lint bench-long bench-mutant

$(BENCH_DIR)/obj/bench: $(BENCH_TB) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)
	verilator --binary $(BENCH_FLAGS) -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/obj -o bench \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -20 $(BENCH_DIR)/build.log; exit 1)

# Each run passes when its last line before the simulator's report is BENCH PASS.
bench: $(BENCH_DIR)/obj/bench
	@failed=0; total=0; for run in $(BENCH_RUNS); do \
		set -- $$(echo $$run | tr ',' ' '); args="+test=$$1"; shift; \
		for more in "$$@"; do args="$$args +$$more"; done; \
		log=$(BENCH_DIR)/$$(echo $$run | tr ',=' '__').log; \
		$(BENCH_DIR)/obj/bench $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
		total=$$(awk "BEGIN {print $$total + $${seconds:-0}}"); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
		printf '%-16s %6s s  %s\n' $$run "$${seconds:-?}" "$${verdict:-no verdict}"; \
		grep '^FIGURE' $$log | sed 's/^/                 /'; \
		[ "$$verdict" = "BENCH PASS" ] || { failed=1; grep -m1 -E '^ERROR|%Error' $$log | cut -c1-160 | sed 's/^/                 /'; }; \
	done; echo "all runs $$total s of processor time"; exit $$failed

bench-one: $(BENCH_DIR)/obj/bench
	$(BENCH_DIR)/obj/bench +test=$(TEST) $(ARGS) +period_ns=$(BENCH_PERIOD) | tee $(BENCH_DIR)/$(TEST).log | grep -v '^INFO'

bench-lint:
	verilator --lint-only $(BENCH_FLAGS) $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_TB)

# LONG RUNS
# oh_count drives 259 errored OH beats (1.5 ms simulated), past the bench's budget in design.json, so it runs
# here instead. bench-mutant builds the bench on a copy of the RTL in which bit 8 of interface 1's OH error
# count is held at 0, and passes only when oh_count fails on that count alone.
BENCH_LONG_RUNS := oh_count
MUTANT_DIR := $(BENCH_DIR)/mutant
MUTANT_RTL := $(filter-out rtl/fxrx.sv,$(BENCH_RTL)) $(addprefix $(MUTANT_DIR)/rtl/,fxrx.sv fxrx_intf_stuck.sv fxrx_ohx_stuck.sv)

bench-long: $(BENCH_DIR)/obj/bench
	@failed=0; for run in $(BENCH_LONG_RUNS); do \
		log=$(BENCH_DIR)/$$run.log; \
		$(BENCH_DIR)/obj/bench +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
		printf '%-16s %6s s  %s\n' $$run "$${seconds:-?}" "$${verdict:-no verdict}"; \
		[ "$$verdict" = "BENCH PASS" ] || { failed=1; grep -m1 -E '^ERROR|%Error' $$log | cut -c1-160 | sed 's/^/                 /'; }; \
	done; exit $$failed

# Interface 1 gets its own copies of the partition and of the overhead block, so the other three keep the RTL.
$(MUTANT_DIR)/rtl/fxrx.sv: rtl/fxrx.sv rtl/fxrx_intf.sv rtl/fxrx_ohx.sv
	@mkdir -p $(MUTANT_DIR)/rtl
	sed -e "s/^module fxrx_ohx\$$/module fxrx_ohx_stuck/" \
		-e "s/^\( *error_count <= \)\(.*\);\$$/\1(\2) \& 16'hfeff;/" rtl/fxrx_ohx.sv > $(MUTANT_DIR)/rtl/fxrx_ohx_stuck.sv
	sed -e "s/^module fxrx_intf\$$/module fxrx_intf_stuck/" \
		-e "s/^\( *\)fxrx_ohx u_ohx (/\1fxrx_ohx_stuck u_ohx (/" rtl/fxrx_intf.sv > $(MUTANT_DIR)/rtl/fxrx_intf_stuck.sv
	sed -e "s/^\( *\)fxrx_intf u_intf1 (/\1fxrx_intf_stuck u_intf1 (/" rtl/fxrx.sv > $(MUTANT_DIR)/rtl/fxrx.sv.new
	test $$(grep -c "hfeff;" $(MUTANT_DIR)/rtl/fxrx_ohx_stuck.sv) -eq 3
	grep -q "^module fxrx_ohx_stuck" $(MUTANT_DIR)/rtl/fxrx_ohx_stuck.sv
	grep -q "^module fxrx_intf_stuck" $(MUTANT_DIR)/rtl/fxrx_intf_stuck.sv
	grep -q "fxrx_ohx_stuck u_ohx (" $(MUTANT_DIR)/rtl/fxrx_intf_stuck.sv
	grep -q "fxrx_intf_stuck u_intf1 (" $(MUTANT_DIR)/rtl/fxrx.sv.new
	mv $(MUTANT_DIR)/rtl/fxrx.sv.new $@

$(MUTANT_DIR)/rtl/fxrx_intf_stuck.sv $(MUTANT_DIR)/rtl/fxrx_ohx_stuck.sv: $(MUTANT_DIR)/rtl/fxrx.sv

$(MUTANT_DIR)/obj/bench: $(BENCH_TB) $(BENCH_RTL) $(MUTANT_RTL)
	@mkdir -p $(MUTANT_DIR)
	verilator --binary $(BENCH_FLAGS) -j $(BENCH_THREADS) --Mdir $(MUTANT_DIR)/obj -o bench \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(MUTANT_RTL) $(BENCH_CELLS) $(BENCH_TB) > $(MUTANT_DIR)/build.log 2>&1 \
		|| (tail -20 $(MUTANT_DIR)/build.log; exit 1)

# The run must reach its verdict and fail on interface 1's count (register 0x0D) and nothing else.
bench-mutant: $(MUTANT_DIR)/obj/bench
	@log=$(MUTANT_DIR)/oh_count.log; \
	$(MUTANT_DIR)/obj/bench +test=oh_count +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	printf '%-16s %6s s  %s\n' oh_count,mutant "$${seconds:-?}" "$${verdict:-no verdict}"; \
	grep -E '^ERROR|%Error' $$log | cut -c1-160 | sed 's/^/                 /'; \
	[ "$$verdict" = "BENCH FAIL: 1 errors" ] && grep -q '^ERROR.*register 0d reads' $$log \
		|| { echo "bench-mutant: oh_count did not fail on interface 1's OH error count alone"; exit 1; }
