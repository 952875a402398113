# ----------------------------------------------------------------------------
# Makefile : synthesis, layout and checks of each level
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BLOCK       ?= rob_bank
BUILD       := build/$(BLOCK)
export BLOCK BUILD

# Layouts repeat exactly only at a fixed thread count.
THREADS     ?= 8

include tools/tools.mk
include scripts/checks.mk
include models/model.mk

# ---- Sources ---------------------------------------------------------------
DESIGN      := designs/$(BLOCK).json
RTL          = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC_FUNC    := constraints/$(BLOCK)_func.sdc
SDC_FILES   := $(wildcard constraints/$(BLOCK)_*.sdc)
FLOW_LIB    := $(wildcard flow/lib/*.tcl)

# ---- Content stamps --------------------------------------------------------
# A checkout dates every file anew, so the stages depend on a stamp of each
# source rather than on the source. The stamps are brought up to date while
# make reads this file, before it compares dates, and a stamp is rewritten
# only when its file's hash changes. A stamp made for the first time takes
# its file's own date, so that outputs older than the file are redone once.
STAMP_DIR   ?= build/stamps
STAMPED     :=
stamps       = $(eval STAMPED += $(1))$(patsubst %,$(STAMP_DIR)/%.sha256,$(1))

STAGE_DEPS   = $(call stamps,flow/$(BLOCK)/setup.tcl $(FLOW_LIB) $(SDC_FILES))

# Hardened partitions stay black boxes in the netlist of the level above.
BLACKBOX_rob_top := rob_bank
export SYNTH_BLACKBOXES := $(BLACKBOX_$(BLOCK))

.PHONY: all synth floorplan place cts route finish views gds picture floorplan-picture ir-map ir-map-instances datasheet signoff signoff-block \
        equiv early early-synth check-floorplan bench ci clean-block tool-versions
all: place

# ---- Synthesis -------------------------------------------------------------
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(call stamps,$(DESIGN) $(RTL) $(SDC_FILES) tools/synth.tcl flow/lib/platform.tcl)
	mkdir -p $(BUILD)
	$(SYNTH_RUN) $(BLOCK) $(BUILD) $(SDC_FUNC) $(RTL) 2>&1 | tee $(BUILD)/synth.log

# ---- Layout stages ---------------------------------------------------------
# Each stage reads the database of the stage before it and writes its own
# database and DEF, so make restarts from the first stage that changed.
floorplan: $(BUILD)/floorplan.odb
place:     $(BUILD)/place.odb
cts:       $(BUILD)/cts.odb
route:     $(BUILD)/route.odb

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(call stamps,flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl $(wildcard flow/$(BLOCK)/pins.tcl flow/$(BLOCK)/scan_pins.tcl)) $(STAGE_DEPS)
$(BUILD)/place.odb:     $(BUILD)/floorplan.odb $(call stamps,flow/$(BLOCK)/place.tcl) $(STAGE_DEPS)
$(BUILD)/cts.odb:       $(BUILD)/place.odb $(call stamps,flow/$(BLOCK)/cts.tcl) $(STAGE_DEPS)
$(BUILD)/route.odb:     $(BUILD)/cts.odb $(call stamps,flow/$(BLOCK)/route.tcl) $(STAGE_DEPS)

$(BUILD)/%.odb:
	$(PNR_RUN) -log $(BUILD)/$*.log flow/$(BLOCK)/$*.tcl

# ---- Fill and final database -----------------------------------------------
finish: $(BUILD)/final.odb

$(BUILD)/final.odb: $(BUILD)/route.odb $(call stamps,flow/$(BLOCK)/finish.tcl) $(STAGE_DEPS)
	$(PNR_RUN) -log $(BUILD)/finish.log flow/$(BLOCK)/finish.tcl

# ---- Partition views -------------------------------------------------------
# Each timing view is written in a session that loads only its own corner.
VIEWS        := $(BUILD)/views
LAYOUT_VIEWS := $(BUILD)/layout_views
VIEW_CORNERS := SS TT FF

views: $(VIEWS)/$(BLOCK).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(corner).lib $(LAYOUT_VIEWS)/$(BLOCK)_$(corner).lib)

$(VIEWS)/$(BLOCK).lef: $(BUILD)/final.odb $(call stamps,flow/$(BLOCK)/abstract.tcl)
	$(PNR_RUN) -log $(BUILD)/abstract.log flow/$(BLOCK)/abstract.tcl

# Sign-off's and the hand-off's set, and the set of the top's layout stages
# (flow/rob_bank/views.tcl)
$(VIEWS)/$(BLOCK)_%.lib: $(BUILD)/final.odb $(BUILD)/views.spef $(call stamps,flow/$(BLOCK)/views.tcl) $(STAGE_DEPS)
	VIEW_SET=views VIEW_CORNER=$* $(PNR_RUN) -log $(BUILD)/views_$*.log flow/$(BLOCK)/views.tcl

$(LAYOUT_VIEWS)/$(BLOCK)_%.lib: $(BUILD)/final.odb $(call stamps,flow/$(BLOCK)/views.tcl) $(STAGE_DEPS)
	VIEW_SET=layout_views VIEW_CORNER=$* $(PNR_RUN) -log $(BUILD)/layout_views_$*.log flow/$(BLOCK)/views.tcl

# The views' parasitics come from OpenRCX on the final DEF, as sign-off's do
# (flow/lib/extract.tcl).
$(BUILD)/views.spef: $(BUILD)/final.odb $(STAGE_DEPS)
	openroad -exit -no_splash -threads $(THREADS) -log $(BUILD)/extract.log flow/lib/extract.tcl

# ---- GDS and picture -------------------------------------------------------
PYTHON ?= $(or $(PYTHON_EXE),python3)

gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.odb $(call stamps,flow/lib/merge_gds.py)
	$(PYTHON) flow/lib/merge_gds.py --def $(BUILD)/final.def --out $@ $(GDS_INPUTS) 2>&1 | tee $(BUILD)/gds.log

picture: $(BUILD)/$(BLOCK).png

$(BUILD)/$(BLOCK).png: $(BUILD)/final.odb $(call stamps,flow/$(BLOCK)/picture.tcl)
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) \
	    -log $(BUILD)/picture.log flow/$(BLOCK)/picture.tcl

# Placement with straps, macros and port markers, without signal wires
floorplan-picture: $(BUILD)/$(BLOCK)_floorplan.png

$(BUILD)/$(BLOCK)_floorplan.png: $(BUILD)/place.odb $(call stamps,flow/$(BLOCK)/picture_floorplan.tcl)
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) \
	    -log $(BUILD)/picture_floorplan.log flow/$(BLOCK)/picture_floorplan.tcl

# Static drop of each supply net, from the level's last whole sign-off run,
# or from the run that IR_RUN names (a copy kept under build/signoff, for example)
IR_RUN      ?= $(BLOCK)
IR_TOP_RUN  ?= rob_top
IR_BANK_RUN ?= rob_bank

ir-map:
	for net in VDD VSS; do \
	    $(PYTHON) scripts/ir_map.py build/signoff/$(IR_RUN)/ir/$$net.voltage.csv \
	        signoff/$(BLOCK).limits.toml $(BUILD)/ir_$$net.png; \
	done

# Drop at each bank instance, both levels' last sign-off runs added
ir-map-instances:
	$(PYTHON) scripts/ir_map.py --instances build/signoff/$(IR_TOP_RUN) build/signoff/$(IR_BANK_RUN) \
	    build/$(IR_TOP_RUN)/ir_instances --width 300

# Figure tables of the integration notes, from the last sign-off runs and the
# hand-off abstract, for example RUN=R17 COMMIT=abc1234.
DATASHEET_TOP ?= rob_top
datasheet:
	test -n "$(RUN)" -a -n "$(COMMIT)"
	$(PYTHON) scripts/datasheet.py --run $(RUN) --commit $(COMMIT) --top $(DATASHEET_TOP) doc/integration.rst

# ---- Sign-off --------------------------------------------------------------
signoff-block: $(BUILD)/final.gds
	signoff run signoff/$(BLOCK).toml

# Both levels from their sources to GDS, the partition first. The top is
# repaired in ECO rounds on the parasitics of sign-off's own timing run until
# that run passes with 10 ps of setup and 5 ps of hold in hand. The rounds
# leave out the clock check, which takes ten minutes and which no round
# repairs. A miss is added to the list that make signoff prints, and fails
# the target.
ECO_ROUNDS  ?= 6
ECO_TIMING  := build/rob_top/eco_timing
# For example --record, to write both levels' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_MISSES := build/signoff_misses.txt
BANK_SIGNOFF_LOG := build/rob_bank_signoff.log

.PHONY: top-closure
TOP_CLOSURE_CONFIG ?= signoff/rob_top.toml

top-closure:
	$(MAKE) gds BLOCK=rob_top
	misses=$$(mktemp); \
	miss() { echo "$$1" | tee -a $$misses >> $(SIGNOFF_MISSES); }; \
	scripts/bump_sources.py --check build/rob_top/bump_sources.toml $(TOP_CLOSURE_CONFIG) || \
	    miss "bump sources of rob_top"; \
	closed=0; \
	for round in $$(seq 0 $(ECO_ROUNDS)); do \
	    if signoff run $(TOP_CLOSURE_CONFIG) --only slack,electrical --out $(ECO_TIMING) && \
	        scripts/margins $(ECO_TIMING); then \
	        closed=1; break; \
	    fi; \
	    test $$round -lt $(ECO_ROUNDS) || break; \
	    ECO_SPEF_DIR=$(ECO_TIMING)/parasitics $(MAKE) eco BLOCK=rob_top; \
	    $(MAKE) gds BLOCK=rob_top; \
	done; \
	test $$closed -eq 1 || miss "timing of rob_top after $(ECO_ROUNDS) ECO rounds"; \
	status=0; \
	if [ -s $$misses ]; then echo "top-closure: failed:"; cat $$misses; status=1; fi; \
	rm -f $$misses; exit $$status

# Both levels signed off whole, the partition's run beside the top's layout,
# and the own checks on their layouts.
signoff:
	$(MAKE) gds views BLOCK=rob_bank
	rm -f $(SIGNOFF_MISSES)
	signoff run signoff/rob_bank.toml $(SIGNOFF_FLAGS) > $(BANK_SIGNOFF_LOG) 2>&1 & bank=$$!; \
	$(MAKE) top-closure; \
	wait $$bank || echo "sign-off of rob_bank" >> $(SIGNOFF_MISSES); \
	cat $(BANK_SIGNOFF_LOG)
	signoff run signoff/rob_top.toml $(SIGNOFF_FLAGS) || echo "sign-off of rob_top" >> $(SIGNOFF_MISSES)
	$(MAKE) slvt-share BLOCK=rob_bank || echo slvt-share rob_bank >> $(SIGNOFF_MISSES)
	$(MAKE) slvt-share BLOCK=rob_top || echo slvt-share rob_top >> $(SIGNOFF_MISSES)
	$(MAKE) utilization BLOCK=rob_bank || echo utilization rob_bank >> $(SIGNOFF_MISSES)
	$(MAKE) utilization BLOCK=rob_top || echo utilization rob_top >> $(SIGNOFF_MISSES)
	$(MAKE) scan-shift BLOCK=rob_bank || echo scan-shift rob_bank >> $(SIGNOFF_MISSES)
	$(MAKE) scan-shift BLOCK=rob_top || echo scan-shift rob_top >> $(SIGNOFF_MISSES)
	$(MAKE) spare-map || echo spare-map >> $(SIGNOFF_MISSES)
	$(MAKE) xcheck XCHECK_NETLISTS="build/rob_top/final.v build/rob_bank/final.v" || echo xcheck >> $(SIGNOFF_MISSES)
	$(MAKE) flat-timing || echo flat-timing >> $(SIGNOFF_MISSES)
	$(MAKE) clock-slew BLOCK=rob_bank || echo clock-slew rob_bank >> $(SIGNOFF_MISSES)
	$(MAKE) clock-slew BLOCK=rob_top || echo clock-slew rob_top >> $(SIGNOFF_MISSES)
	$(MAKE) ir-instances || echo ir-instances >> $(SIGNOFF_MISSES)
	scripts/margins build/signoff/rob_bank || echo margins rob_bank >> $(SIGNOFF_MISSES)
	scripts/margins build/signoff/rob_top || echo margins rob_top >> $(SIGNOFF_MISSES)
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "signoff: failed:"; cat $(SIGNOFF_MISSES); exit 1; fi
	@echo "signoff: every step passed"

# The top level waits on the partition views.
include flow/rob_top/rob_top.mk
include flow/rob_top/handoff.mk
include scripts/diagnosis.mk

# ---- Checks ----------------------------------------------------------------
equiv: $(BUILD)/place.odb
	$(EQUIV_RUN) $(BLOCK) $(BUILD)/place.v $(RTL)

early: $(BUILD)/place.odb
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/place.def

# A level that CI does not place is judged on its synthesized netlist.
early-synth: $(BUILD)/synth.v
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/synth.v

check-floorplan: $(BUILD)/place.odb
	CHECK_CASE=$(CHECK_CASE) \
	$(PNR_RUN) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

# Every bench run passes, so coverage and the mutants are judged at every
# landing.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run signoff/$(BLOCK).toml --only $(BENCH_CHECKS)

# ---- Continuous integration ------------------------------------------------
# Every level gets its lock, design and bench checks and its early timing
# check.
# The partition is laid out through global placement, proved against its
# RTL and held to its floorplan and scan plan. Every step runs, and the last
# line counts the steps that passed and failed.
CI_STEPS := rob_bank:bench rob_bank:place rob_bank:equiv rob_bank:early \
            rob_bank:check-floorplan rob_top:bench rob_top:early-synth

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $${step#*:} BLOCK=$${step%%:*}; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "ci: $$step failed"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---- Housekeeping ----------------------------------------------------------
clean-block:
	rm -rf $(BUILD)

# ---- Stamp update ----------------------------------------------------------
# Runs after every rule above has named its stamps. A rule of the other
# level can name a source that this level lacks, so only existing files are
# stamped, and a stage that needs a missing one is stopped by the rule below
# with the source's name.
STAMPED := $(sort $(STAMPED))

$(patsubst %,$(STAMP_DIR)/%.sha256,$(STAMPED)): $(STAMP_DIR)/%.sha256: | %

STAMP_SOURCES := $(wildcard $(STAMPED))
STAMP_UPDATE  := $(if $(STAMP_SOURCES),$(shell \
    sha256sum $(STAMP_SOURCES) | while read -r sum file; do \
        stamp=$(STAMP_DIR)/$$file.sha256; \
        test "$$(cat $$stamp 2>/dev/null)" != "$$sum" || continue; \
        mkdir -p $$(dirname $$stamp); \
        echo "$$sum" > $$stamp.$$$$; \
        test -e $$stamp || touch -r $$file $$stamp.$$$$; \
        mv $$stamp.$$$$ $$stamp; \
    done))
