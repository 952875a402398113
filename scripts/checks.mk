# ----------------------------------------------------------------------------
# checks.mk : project checks beside sign-off
# ----------------------------------------------------------------------------

CHECKS_DIR ?= build/checks

.PHONY: xcheck scan-shift spare-map slvt-share utilization flat-timing clock-slew ir-instances datasheet-check check-cases \
        mutant-draws

# Last layout netlist of a level: route, else clock tree, else placement
layout_netlist = $(or $(lastword $(wildcard $(addprefix build/$(1)/,place.v cts.v route.v final.v))),build/$(1)/place.v)

# ---- Reset check -----------------------------------------------------------
# make xcheck XCHECK_NETLISTS="build/rob_top/route.v build/rob_bank/route.v"
# adds a run of the netlists after the RTL run.
XCHECK_NETLISTS ?=

xcheck:
	scripts/xcheck $(CHECKS_DIR)/xcheck/rtl
	$(if $(XCHECK_NETLISTS),scripts/xcheck $(CHECKS_DIR)/xcheck/netlist $(XCHECK_NETLISTS))

# ---- Scan shift ------------------------------------------------------------
# The top netlist is read with the partition netlist, so each chain is traced
# and shifted through its bank. The bank's four chains differ by at most one
# flop, and the top's 16 by at most 1%, the longest within 2,150 flops.
SCAN_NETLISTS_rob_bank = $(call layout_netlist,rob_bank)
SCAN_NETLISTS_rob_top  = $(call layout_netlist,rob_top) $(call layout_netlist,rob_bank)
SCAN_BOUNDS_rob_bank   = --chains 4 --spread-flops 1 --latches 0
SCAN_BOUNDS_rob_top    = --chains 16 --spread-pct 1 --max-length 2150 --latches 1

# The report beside the work folder feeds the chain table of the integration
# notes.
scan-shift:
	scripts/scan_shift $(CHECKS_DIR)/scan_shift/$(BLOCK) $(SCAN_BOUNDS_$(BLOCK)) $(SCAN_NETLISTS_$(BLOCK)) \
	    | tee $(CHECKS_DIR)/scan_shift_$(BLOCK).txt

# ---- Mutant draws ----------------------------------------------------------
# Further draws of the mutant check on the bench's own runs, the ones that a
# release counts. A release run cannot take --only, so each configuration is
# copied without its extra runs, and every draw gets its own output folder.
MUTANT_CONFIGS ?= rob_bank rob_top
MUTANT_SEEDS   ?= 2 3
MUTANT_DIR     ?= build/signoff/mutant-draws

mutant-draws:
	@failed=0; \
	for config in $(MUTANT_CONFIGS); do \
	    $(PYTHON) scripts/bench_alone_config.py signoff/$$config.toml $(MUTANT_DIR)/$$config.toml || exit 1; \
	    for seed in $(MUTANT_SEEDS); do \
	        signoff run $(MUTANT_DIR)/$$config.toml --only mutants --seed $$seed -j $(THREADS) \
	            --out $(MUTANT_DIR)/$$config-seed$$seed > $(MUTANT_DIR)/$$config-seed$$seed.log 2>&1 || failed=1; \
	        grep -E "^(PASS|FAIL)  mutants|fail |survivor" $(MUTANT_DIR)/$$config-seed$$seed.log | sed "s/^/$$config seed $$seed: /"; \
	    done; \
	done; \
	test $$failed -eq 0

# ---- Spare cells -----------------------------------------------------------
# Groups, their content and their reach over the cells of each final layout,
# with a map of each level
SPARE_REACH_rob_bank = 22
SPARE_REACH_rob_top  = 22

spare-map:
	@failed=0; \
	for level in rob_bank rob_top; do \
	    reach=$(SPARE_REACH_rob_bank); test $$level = rob_top && reach=$(SPARE_REACH_rob_top); \
	    mkdir -p $(CHECKS_DIR); \
	    $(PYTHON) scripts/spare_map.py build/$$level/final.def $(CHECKS_DIR)/spares_$$level.png --reach $$reach \
	        > $(CHECKS_DIR)/spares_$$level.txt || failed=1; \
	    tail -n 2 $(CHECKS_DIR)/spares_$$level.txt; \
	done; \
	test $$failed -eq 0

# ---- Threshold flavours ----------------------------------------------------
slvt-share:
	scripts/slvt_share $(call layout_netlist,$(BLOCK))

# ---- Utilization -----------------------------------------------------------
UTILIZATION_DIR ?= $(CHECKS_DIR)/utilization
UTILIZATION_START ?=
export UTILIZATION_DIR UTILIZATION_START

utilization:
	UTILIZATION_STAGE=floorplan $(PNR_RUN) scripts/utilization.tcl
	UTILIZATION_STAGE=final $(PNR_RUN) scripts/utilization.tcl

# ---- Flat timing -----------------------------------------------------------
# Reads both levels' sign-off netlists and parasitics. For a pre-route
# estimate give FLAT_ESTIMATE=1 and the netlists, for example
# FLAT_TOP_NETLIST=build/rob_top/synth.v FLAT_BANK_NETLIST=build/rob_bank/place.v.
FLAT_LEVELS  := rob_bank rob_top flat
FLAT_MODES   := func shift scan_enable
FLAT_CORNERS := SS FF
export FLAT_ESTIMATE FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_DIR FLAT_BANK_DIR FLAT_BANK_VIEWS

flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat
	@failed=0; \
	for level in $(FLAT_LEVELS); do \
	    for mode in $(FLAT_MODES); do \
	        for corner in $(FLAT_CORNERS); do \
	            log=$(CHECKS_DIR)/flat/$${level}_$${mode}_$$corner.log; \
	            FLAT_LEVEL=$$level FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_WORK=$(CHECKS_DIR)/flat \
	                $(PNR_RUN) scripts/flat_timing.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	            grep -E '^(PASS|FAIL)  flat_timing' $$log || echo "FAIL  flat_timing  $$level $$mode $$corner: no result, see $$log"; \
	        done; \
	    done; \
	done; \
	test $$failed -eq 0

# ---- Clock slew ------------------------------------------------------------
# Slew at every clock network pin of the level's final layout against the
# SDC's clock path limit, one session for each mode and corner. Parasitics
# are extracted in each session unless CLOCK_SLEW_SPEF_DIR names a folder of
# CORNER.spef files, such as a sign-off run's parasitics.
CLOCK_SLEW_MODES   := func shift
CLOCK_SLEW_CORNERS := SS TT FF
export CLOCK_SLEW_SPEF_DIR

clock-slew:
	@mkdir -p $(CHECKS_DIR)/clock_slew
	@failed=0; \
	for mode in $(CLOCK_SLEW_MODES); do \
	    for corner in $(CLOCK_SLEW_CORNERS); do \
	        log=$(CHECKS_DIR)/clock_slew/$(BLOCK)_$${mode}_$$corner.log; \
	        if CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_WORK=$(CHECKS_DIR)/clock_slew \
	            $(PNR_RUN) scripts/clock_slew.tcl > $$log 2>&1 && grep -q '^PASS  clock_slew' $$log; then :; \
	        else failed=$$((failed + 1)); fi; \
	        grep -E '^(PASS|FAIL)  clock_slew' $$log || echo "FAIL  clock_slew  $(BLOCK) $$mode $$corner: no result, see $$log"; \
	    done; \
	done; \
	test $$failed -eq 0

# ---- IR drop at the bank instances -----------------------------------------
ir-instances:
	scripts/ir_instances build/signoff/rob_top build/signoff/rob_bank

# ---- Integration notes -----------------------------------------------------
# The figure tables of the integration notes against the build
datasheet-check:
	$(PYTHON) scripts/datasheet.py --check --top $(DATASHEET_TOP) doc/integration.rst

# ---- Bad inputs ------------------------------------------------------------
# Every check must fail on its case, so this target passes only when all of
# them fail. The flat timing case is a top without parasitics, the clock
# slew case holds the partition's clock network to 5 ps, the margins case
# holds the top's slack figures of run R13, the hand-off case moves a pin of
# the top's abstract and turns an input of its slow model into an output, and
# the datasheet case raises a drop figure of the integration notes, the
# latch case asks the top's lockup latches for 1 ns of borrow left. The
# relaxed_hold cases run the bench on the picker of release 1.0, in Verilator
# and in the four-state simulator, the grant case runs the relaxed_bank run
# on a retire grant left without its round robin, and the assertion cases
# break the held candidate and the line merge in a copy of the RTL.
# The ORDER_CTRL case runs the reset check on the RTL with the clear of
# FORCE_STRICT taken out, and the spare map case has no nets to tell used
# spares by.
# The closure case must fail the target: the top's timing rounds on a
# configuration whose bump points are moved.
# The scan cases are small four-chain banks and 16-chain tops written by
# tests/cases/scan_cases.py; the good bank and top must pass, and a failure
# of either is counted. The floorplan cases damage the placed partition.
SCAN_CASE_BANK = --chains 4 --spread-flops 1 --latches 0
SCAN_CASE_TOP  = --chains 16 --spread-pct 1 --max-length 8 --latches 1

check-cases:
	@failed=0; mkdir -p $(CHECKS_DIR)/cases; \
	run() { if "$$@"; then echo "case passed: $$*"; failed=$$((failed + 1)); fi; }; \
	run scripts/xcheck $(CHECKS_DIR)/cases/xcheck --patch tests/cases/xcheck_host_line_valid.patch; \
	run tests/cases/xcheck_order_ctrl_clear.sh $(CHECKS_DIR)/cases/xcheck_order_ctrl_clear; \
	run tests/cases/bench_fill_pointer_toggle.sh $(CHECKS_DIR)/cases/bench_fill_pointer_toggle; \
	run tests/cases/relaxed_hold_release.sh $(CHECKS_DIR)/cases/relaxed_hold_release; \
	run tests/cases/relaxed_hold_release_four_state.sh $(CHECKS_DIR)/cases/relaxed_hold_release_four_state; \
	run tests/cases/grant_fixed_priority.sh $(CHECKS_DIR)/cases/grant_fixed_priority; \
	run tests/cases/assert_held_candidate_take.sh $(CHECKS_DIR)/cases/assert_held_candidate_take; \
	run tests/cases/assert_line_merge_bank.sh $(CHECKS_DIR)/cases/assert_line_merge_bank; \
	scripts/scan_shift $(CHECKS_DIR)/cases/scan_bank_good $(SCAN_CASE_BANK) tests/cases/scan_bank_good.v || \
	    { echo "good case failed: scan_bank_good"; failed=$$((failed + 1)); }; \
	run scripts/scan_shift $(CHECKS_DIR)/cases/scan_bank_broken $(SCAN_CASE_BANK) tests/cases/scan_bank_broken.v; \
	run scripts/scan_shift $(CHECKS_DIR)/cases/scan_bank_swapped $(SCAN_CASE_BANK) tests/cases/scan_bank_swapped.v; \
	run scripts/scan_shift $(CHECKS_DIR)/cases/scan_bank_short $(SCAN_CASE_BANK) tests/cases/scan_bank_short.v; \
	scripts/scan_shift $(CHECKS_DIR)/cases/scan_top_good $(SCAN_CASE_TOP) tests/cases/scan_top_good.v tests/cases/scan_bank_good.v || \
	    { echo "good case failed: scan_top_good"; failed=$$((failed + 1)); }; \
	run scripts/scan_shift $(CHECKS_DIR)/cases/scan_top_chains --chains 8 tests/cases/scan_top_good.v tests/cases/scan_bank_good.v; \
	run scripts/scan_shift $(CHECKS_DIR)/cases/scan_top_broken $(SCAN_CASE_TOP) tests/cases/scan_top_broken.v tests/cases/scan_bank_good.v; \
	run scripts/scan_shift $(CHECKS_DIR)/cases/scan_top_swapped $(SCAN_CASE_TOP) tests/cases/scan_top_swapped.v tests/cases/scan_bank_good.v; \
	run scripts/scan_shift $(CHECKS_DIR)/cases/scan_top_long $(SCAN_CASE_TOP) tests/cases/scan_top_long.v tests/cases/scan_bank_good.v; \
	run scripts/scan_shift $(CHECKS_DIR)/cases/scan_top_latch_port $(SCAN_CASE_TOP) tests/cases/scan_top_latch_port.v tests/cases/scan_bank_good.v; \
	run scripts/scan_shift $(CHECKS_DIR)/cases/scan_top_no_latch $(SCAN_CASE_TOP) tests/cases/scan_top_no_latch.v tests/cases/scan_bank_good.v; \
	run scripts/scan_shift $(CHECKS_DIR)/cases/scan_top_enable_cut $(SCAN_CASE_TOP) tests/cases/scan_top_enable_cut.v tests/cases/scan_bank_good.v; \
	for case in tests/cases/floorplan_*.tcl; do \
	    run env CHECK_CASE=$$case $(MAKE) --no-print-directory check-floorplan BLOCK=rob_bank; \
	done; \
	run $(PYTHON) scripts/spare_map.py tests/cases/spares_group_short.def $(CHECKS_DIR)/cases/spares.png; \
	run $(PYTHON) scripts/spare_map.py tests/cases/spares_no_nets.def $(CHECKS_DIR)/cases/spares_no_nets.png --used; \
	run scripts/slvt_share tests/cases/slvt_heavy.v; \
	run env CHECK_CASE=tests/cases/utilization_core_shrunk.tcl UTILIZATION_DIR=$(CHECKS_DIR)/cases/utilization \
	    $(MAKE) --no-print-directory utilization BLOCK=rob_bank; \
	run scripts/bump_sources.py --check tests/cases/bump_points_moved.toml signoff/rob_top.toml; \
	run scripts/ir_instances tests/cases/ir_over/rob_top tests/cases/ir_over/rob_bank; \
	run env FLAT_TOP_DIR=$(CHECKS_DIR)/cases/no_parasitics FLAT_ESTIMATE= \
	    $(PNR_RUN) scripts/flat_timing.tcl; \
	run env FLAT_LEVEL=rob_top FLAT_MODE=func FLAT_CORNER=SS FLAT_LATCH_MARGIN=1000 \
	    $(PNR_RUN) scripts/flat_timing.tcl; \
	run scripts/margins tests/cases/margins_short; \
	run $(MAKE) --no-print-directory top-closure TOP_CLOSURE_CONFIG=tests/cases/bump_points_moved.toml ECO_ROUNDS=0 \
	    ECO_TIMING=$(CHECKS_DIR)/cases/top_closure SIGNOFF_MISSES=$(CHECKS_DIR)/cases/top_closure_misses.txt; \
	run $(PYTHON) scripts/bench_alone_config.py tests/cases/bench_alone_spaced.toml $(CHECKS_DIR)/cases/bench_alone_spaced.toml; \
	run env BLOCK=rob_bank BUILD=build/rob_bank CLOCK_SLEW_SDC=tests/cases/clock_slew_limit_low.sdc \
	    CLOCK_SLEW_CORNER=FF CLOCK_SLEW_SPEF_DIR= CLOCK_SLEW_WORK=$(CHECKS_DIR)/cases/clock_slew \
	    $(PNR_RUN) scripts/clock_slew.tcl; \
	run $(MAKE) --no-print-directory handoff-case; \
	mkdir -p $(CHECKS_DIR)/cases; \
	sed -f tests/cases/datasheet_drop_changed.sed doc/integration.rst > $(CHECKS_DIR)/cases/integration.rst; \
	if cmp -s doc/integration.rst $(CHECKS_DIR)/cases/integration.rst; then \
	    echo "case passed: datasheet figure left unchanged by its case"; failed=$$((failed + 1)); \
	else \
	    run $(PYTHON) scripts/datasheet.py --check --top $(DATASHEET_TOP) $(CHECKS_DIR)/cases/integration.rst; \
	fi; \
	echo "$$failed cases passed"; \
	test $$failed -eq 0
