# ECO BENCH
# The patched bench is built twice: on the patched RTL, where every run must
# pass, and on the release RTL, where each directed run that the change
# alters must fail. Mutants of the new logic are built on the patched RTL.
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_BENCH_THREADS := 2
ECO_BENCH_FLAGS := $(filter-out -Irtl,$(BENCH_FLAGS))
ECO_BENCH_TB = $(addprefix $(ECO_SRC)/,$(BENCH_TB))
ECO_RUN_SECONDS := 300

# RTL files of a folder, packages first. The shell lists them, since a
# mutant's folder is written by the same recipe.
eco_rtl = $(wildcard $(1)/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv)) $(wildcard $(1)/macros/*.sv)
eco_rtl_listed = $$(ls $(1)/*_pkg.sv) $$(ls $(1)/*.sv | grep -v '_pkg\.sv$$') $$(ls $(1)/macros/*.sv)

# Runs that the change alters fail on the release RTL. The fec run ends with
# all of them in turn, since the sign-off bench takes twelve runs at most.
ECO_ALTERED := errored_held errored_between errored_lowered errored_fec_lock errored_verify errored_beats
ECO_KEPT := errored_hit errored_offset0
ECO_DIRECTED := $(ECO_ALTERED) $(ECO_KEPT)
ECO_PLUSARGS = $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))'

.PHONY: eco-bench eco-bench-release eco-mutants

# $(1) bench folder, $(2) RTL folder
define eco_build
	@mkdir -p $(1) && echo "building $(1)"
	@verilator --binary $(ECO_BENCH_FLAGS) -I$(2) -j $(ECO_BENCH_THREADS) --Mdir $(1)/obj -o bench \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(call eco_rtl_listed,$(2)) $(BENCH_CELLS) $(ECO_BENCH_TB) \
		> $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
endef

# Shell function run ARGS FOLDER: runs the bench of FOLDER once, prints one
# line and leaves the last verdict line, or nothing, in $verdict.
define eco_run_function
run() { \
	log=$$2/$$(echo "$$1" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[=,]/_/g').log; \
	timeout $(ECO_RUN_SECONDS) $$2/obj/bench $$1 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	printf '%-22s %7s s  %s\n' "$$1" "$${seconds:-?}" "$${verdict:-no verdict}"; \
}
endef

# PATCHED RTL
ECO_BENCH_RTL_DIR := $(ECO_SRC)/rtl
ECO_PATCHED_DIR := $(ECO_BENCH_DIR)/patched

$(ECO_PATCHED_DIR)/obj/bench: $(ECO_SRC)/applied
	$(call eco_build,$(ECO_PATCHED_DIR),$(ECO_BENCH_RTL_DIR))

# Every run of the sign-off list and each directed run alone must pass, and
# both design files must list the same runs.
eco-bench: $(ECO_PATCHED_DIR)/obj/bench
	@$(ECO_PLUSARGS) eco/designs/fxrx_intf.json > $(ECO_PATCHED_DIR)/plusargs.txt; \
	$(ECO_PLUSARGS) eco/design.json | cmp -s - $(ECO_PATCHED_DIR)/plusargs.txt \
		|| { echo "eco/design.json and eco/designs/fxrx_intf.json list different runs"; exit 1; }; \
	for test in $(ECO_DIRECTED); do echo "+test=$$test"; done >> $(ECO_PATCHED_DIR)/plusargs.txt; \
	$(eco_run_function); failed=0; \
	while read -r args; do \
		run "$$args" $(ECO_PATCHED_DIR); \
		grep '^FIGURE' $$log | sed 's/^/                          /'; \
		[ "$$verdict" = "BENCH PASS" ] || { failed=1; grep -m1 -E '^ERROR|%Error' $$log | cut -c1-160 | sed 's/^/                          /'; }; \
	done < $(ECO_PATCHED_DIR)/plusargs.txt; \
	[ $$failed = 0 ] && echo "eco-bench: every run passed" || { echo "eco-bench: FAILED"; exit 1; }

# RELEASE RTL
ECO_RELEASE_RTL_DIR := rtl
ECO_RELEASE_DIR := $(ECO_BENCH_DIR)/release

$(ECO_RELEASE_DIR)/obj/bench: $(ECO_SRC)/applied $(call eco_rtl,$(ECO_RELEASE_RTL_DIR))
	$(call eco_build,$(ECO_RELEASE_DIR),$(ECO_RELEASE_RTL_DIR))

# A run that ends without a verdict fails this check as well.
eco-bench-release: $(ECO_RELEASE_DIR)/obj/bench
	@$(eco_run_function); failed=0; \
	for test in $(ECO_ALTERED) fec; do \
		run "+test=$$test" $(ECO_RELEASE_DIR); \
		case "$$verdict" in \
		"BENCH FAIL"*) grep -m1 '^ERROR' $$log | cut -c1-160 | sed 's/^/                          /';; \
		*) failed=1; echo "                          must fail on the release RTL";; \
		esac; \
	done; \
	for test in $(ECO_KEPT); do \
		run "+test=$$test" $(ECO_RELEASE_DIR); \
		[ "$$verdict" = "BENCH PASS" ] || { failed=1; echo "                          must pass on the release RTL"; }; \
	done; \
	[ $$failed = 0 ] && echo "eco-bench-release: altered runs fail, kept runs pass" \
		|| { echo "eco-bench-release: FAILED"; exit 1; }

# MUTANTS
# Each mutant changes one line of the patched fxrx_lock or fxrx_intf. Marker
# judgement in the count's hit branch is left out: there marker_judged and
# slot_hit together equal marker_beat and slot_hit, so no test can tell.
ECO_MUTANT_DIR := $(ECO_BENCH_DIR)/mutants
ECO_MUTANT_JOBS := 2
ECO_MUTANTS := judged_no_flag judged_inverted judged_gates_hits verify_miss_marker_beat verify_lock_marker_beat \
	locked_miss_marker_beat count_miss_marker_beat flag_tied_low flag_tied_high flag_previous flag_current flag_split

ECO_LOCK_LINE := /^  ) u_lock (/,/^  );/

ECO_MUTANT_FILE_judged_no_flag := fxrx_lock.sv
ECO_MUTANT_EDIT_judged_no_flag := s@ && (slot_hit || !beat_error);@;@
ECO_MUTANT_FILE_judged_inverted := fxrx_lock.sv
ECO_MUTANT_EDIT_judged_inverted := s@(slot_hit || !beat_error);@(slot_hit || beat_error);@
ECO_MUTANT_FILE_judged_gates_hits := fxrx_lock.sv
ECO_MUTANT_EDIT_judged_gates_hits := s@(slot_hit || !beat_error);@!beat_error;@
ECO_MUTANT_FILE_verify_miss_marker_beat := fxrx_lock.sv
ECO_MUTANT_EDIT_verify_miss_marker_beat := /if (marker_judged && !slot_hit) begin/s@marker_judged@marker_beat@
ECO_MUTANT_FILE_verify_lock_marker_beat := fxrx_lock.sv
ECO_MUTANT_EDIT_verify_lock_marker_beat := /else if (marker_judged && ({1.b0, verify_count}/s@marker_judged@marker_beat@
ECO_MUTANT_FILE_locked_miss_marker_beat := fxrx_lock.sv
ECO_MUTANT_EDIT_locked_miss_marker_beat := /if (marker_judged && !slot_hit && ({1.b0, miss_count}/s@marker_judged@marker_beat@
ECO_MUTANT_FILE_count_miss_marker_beat := fxrx_lock.sv
ECO_MUTANT_EDIT_count_miss_marker_beat := /end else if (marker_judged) begin/s@marker_judged@marker_beat@
ECO_MUTANT_FILE_count_hit_marker_beat := fxrx_lock.sv
ECO_MUTANT_EDIT_count_hit_marker_beat := /end else if (marker_judged && slot_hit) begin/s@marker_judged@marker_beat@
ECO_MUTANT_FILE_flag_tied_low := fxrx_intf.sv
ECO_MUTANT_EDIT_flag_tied_low := $(ECO_LOCK_LINE)s@(beat_error),@(0),@
ECO_MUTANT_FILE_flag_tied_high := fxrx_intf.sv
ECO_MUTANT_EDIT_flag_tied_high := $(ECO_LOCK_LINE)s@(beat_error),@(1),@
ECO_MUTANT_FILE_flag_previous := fxrx_intf.sv
ECO_MUTANT_EDIT_flag_previous := $(ECO_LOCK_LINE)s@(beat_error),@(previous_error),@
ECO_MUTANT_FILE_flag_current := fxrx_intf.sv
ECO_MUTANT_EDIT_flag_current := $(ECO_LOCK_LINE)s@(beat_error),@(current_error),@
ECO_MUTANT_FILE_flag_split := fxrx_intf.sv
ECO_MUTANT_EDIT_flag_split := $(ECO_LOCK_LINE)s@(beat_error),@(split_error),@

# The directed runs go first, then the rest of the sign-off list until one
# fails. The result names every run that caught the mutant.
$(ECO_MUTANT_DIR)/%/result: $(ECO_SRC)/applied
	@rm -rf $(@D) && mkdir -p $(@D)/rtl/macros
	@cp $(ECO_SRC)/rtl/*.sv $(@D)/rtl/ && cp $(ECO_SRC)/rtl/macros/*.sv $(@D)/rtl/macros/
	@test -n "$(ECO_MUTANT_FILE_$*)" || { echo "mutant $*: not defined"; exit 1; }
	@sed -e '$(ECO_MUTANT_EDIT_$*)' $(ECO_SRC)/rtl/$(ECO_MUTANT_FILE_$*) > $(@D)/rtl/$(ECO_MUTANT_FILE_$*)
	@diff $(ECO_SRC)/rtl/$(ECO_MUTANT_FILE_$*) $(@D)/rtl/$(ECO_MUTANT_FILE_$*) > $(@D)/change.diff; \
	test $$(grep -c '^>' $(@D)/change.diff) -eq 1 || { echo "mutant $*: the edit does not change exactly one line"; exit 1; }
	$(call eco_build,$(@D),$(@D)/rtl)
	@$(ECO_PLUSARGS) eco/designs/fxrx_intf.json > $(@D)/plusargs.txt; \
	$(eco_run_function); caught=""; \
	for test in $(ECO_DIRECTED) fec; do \
		run "+test=$$test" $(@D) > /dev/null; \
		[ "$$verdict" = "BENCH PASS" ] || caught="$$caught $$test"; \
	done; \
	if [ -z "$$caught" ]; then \
		while read -r args; do \
			run "$$args" $(@D) > /dev/null; \
			[ "$$verdict" = "BENCH PASS" ] || { caught="$$args"; break; }; \
		done < $(@D)/plusargs.txt; \
	fi; \
	echo "$${caught:+caught by$$caught}" | sed 's/^$$/survived/' > $@

eco-mutants:
	@rm -f $(addprefix $(ECO_MUTANT_DIR)/,$(addsuffix /result,$(ECO_MUTANTS)))
	-@$(MAKE) --no-print-directory -k -j $(ECO_MUTANT_JOBS) $(addprefix $(ECO_MUTANT_DIR)/,$(addsuffix /result,$(ECO_MUTANTS)))
	@failed=0; for mutant in $(ECO_MUTANTS); do \
		result=$(ECO_MUTANT_DIR)/$$mutant/result; \
		verdict=$$(cat $$result 2>/dev/null); \
		printf '%-26s %s\n' $$mutant "$${verdict:-no result, see $(ECO_MUTANT_DIR)/$$mutant}"; \
		case "$$verdict" in "caught by"*) ;; *) failed=1;; esac; \
	done; \
	[ $$failed = 0 ] && echo "eco-mutants: every mutant caught" || { echo "eco-mutants: FAILED"; exit 1; }
