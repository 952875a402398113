# ----------------------------------------------------------------------------
# eco.mk : release 2.1 metal-only ECO of rob_top
# ----------------------------------------------------------------------------

# Release 2.0's sources and layouts stay as they are. The patched sources
# are a copy under build/, and the ECO layout has a folder of its own.
ECO          := eco2
ECO_SOURCES  := build/$(ECO)
ECO_TOP      := build/rob_top-$(ECO)
ECO_PATCHES  := eco/rtl.patch eco/tb.patch
ECO_STAMP    := $(ECO_SOURCES)/applied

eco_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1)-$(ECO).json"))["files"]))')

.PHONY: eco-sources

# ---- Patched sources -------------------------------------------------------
eco-sources: $(ECO_STAMP)

$(ECO_STAMP): $(call stamps,$(wildcard $(ECO_PATCHES)) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.v))
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(wildcard $(ECO_PATCHES)); do \
	    patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --forward < $$patch; \
	done
	touch $@

# ---- Reference netlist -----------------------------------------------------
# The patched RTL synthesized as release 2.0's top was, with the partition a
# black box timed by its slow view. It is the reference of the equivalence
# check, and no layout is made from it.
.PHONY: eco-synth
eco-synth: $(ECO_TOP)/synth.v

$(ECO_TOP)/synth.v: $(ECO_STAMP) build/rob_bank/views/rob_bank_SS.lib \
                    $(call stamps,designs/rob_top-$(ECO).json tools/synth.tcl flow/lib/platform.tcl constraints/rob_top_func.sdc)
	mkdir -p $(@D)
	SYNTH_BLACKBOXES=rob_bank SYNTH_PARTITION_LIBERTY=build/rob_bank/views/rob_bank_SS.lib \
	    $(SYNTH_RUN) rob_top $(ECO_TOP) constraints/rob_top_func.sdc $(call eco_files,rob_top) 2>&1 | tee $(ECO_TOP)/synth.log

# ---- ECO stage -------------------------------------------------------------
# Release 2.0's final top database, as make rebuilds it, is the start. The
# base masks of release 2.0 are made from run R25's layouts, so the stage
# stops unless the start and the partition hold exactly R25's placed cells
# and fill. The stage rewires spare cells only and routes the changed nets.
ECO_START        := build/rob_top
ECO_DIGEST       := eco/r25_layout.digest
ECO_BANK_LAYOUT  := build/rob_bank/final.def

.PHONY: eco-digest eco-top eco-spare-map

eco-digest:
	$(PYTHON) scripts/layout_digest.py check $(ECO_DIGEST) \
	    --level rob_top $(ECO_START)/final.def --level rob_bank $(ECO_BANK_LAYOUT)

$(ECO_TOP)/final.odb: $(ECO_START)/final.odb $(ECO_BANK_LAYOUT) \
                      $(call stamps,$(ECO_DIGEST) scripts/layout_digest.py flow/rob_top/eco_spares.tcl flow/rob_top/setup.tcl $(FLOW_LIB) constraints/rob_top_func.sdc)
	mkdir -p $(@D)
	$(MAKE) --no-print-directory eco-digest 2>&1 | tee $(ECO_TOP)/digest.log
	BLOCK=rob_top BUILD=$(ECO_TOP) ECO_START=$(ECO_START) \
	    $(PNR_RUN) -log $(ECO_TOP)/eco.log flow/rob_top/eco_spares.tcl

ECO_KIT_DIR  := $(FLOW_HOME)/platforms/asap7
ECO_GDS_INPUTS := \
    --lef $(ECO_KIT_DIR)/lef/asap7_tech_1x_201209.lef \
          $(sort $(wildcard $(ECO_KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
          $(sort $(wildcard $(ECO_KIT_DIR)/lef/fakeram*.lef)) build/rob_bank/views/rob_bank.lef \
    --gds $(sort $(wildcard $(ECO_KIT_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)) build/rob_bank/final.gds

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb build/rob_bank/final.gds build/rob_bank/views/rob_bank.lef $(call stamps,flow/lib/merge_gds.py)
	$(PYTHON) flow/lib/merge_gds.py --def $(ECO_TOP)/final.def --out $@ $(ECO_GDS_INPUTS) 2>&1 | tee $(ECO_TOP)/gds.log

eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/synth.v

# Spares used and left, by group
eco-spare-map: $(ECO_TOP)/final.odb
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/spare_map.py $(ECO_TOP)/final.def $(CHECKS_DIR)/spares_rob_top-$(ECO).png \
	    --reach $(SPARE_REACH_rob_top) --used > $(CHECKS_DIR)/spares_rob_top-$(ECO).txt
	tail -n 2 $(CHECKS_DIR)/spares_rob_top-$(ECO).txt

# ---- Own checks on the ECO database ---------------------------------------
# The checks of release 2.0, run on the ECO's layout beside release 2.0's
# partition, with their outputs in a folder of their own. Each miss is
# added to the list that make signoff prints, and fails the target.
ECO_CHECKS_DIR := build/checks-$(ECO)
ECO_SIGNOFF    := build/signoff/rob_top-$(ECO)

.PHONY: eco-checks eco-scan-lengths
eco-checks:
	@misses=$$(mktemp); mkdir -p $(ECO_CHECKS_DIR); \
	miss() { echo "$$1 ($(ECO))" | tee -a $$misses >> $(SIGNOFF_MISSES); }; \
	scripts/slvt_share $(ECO_TOP)/final.v || miss slvt-share; \
	$(MAKE) --no-print-directory utilization BLOCK=rob_top BUILD=$(ECO_TOP) \
	    UTILIZATION_START=$(ECO_START) UTILIZATION_DIR=$(ECO_CHECKS_DIR)/utilization || miss utilization; \
	$(MAKE) --no-print-directory scan-shift BLOCK=rob_top CHECKS_DIR=$(ECO_CHECKS_DIR) \
	    SCAN_NETLISTS_rob_top="$(ECO_TOP)/final.v build/rob_bank/final.v" || miss scan-shift; \
	$(MAKE) --no-print-directory eco-scan-lengths || miss scan-lengths; \
	$(MAKE) --no-print-directory eco-spare-map CHECKS_DIR=$(ECO_CHECKS_DIR) || miss spare-map; \
	XCHECK_DESIGN=designs/rob_top-$(ECO).json scripts/xcheck $(ECO_CHECKS_DIR)/xcheck/rtl || miss xcheck-rtl; \
	XCHECK_DESIGN=designs/rob_top-$(ECO).json scripts/xcheck $(ECO_CHECKS_DIR)/xcheck/netlist \
	    $(ECO_TOP)/final.v build/rob_bank/final.v || miss xcheck-netlist; \
	$(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(ECO_CHECKS_DIR) FLAT_TOP_DIR=$(ECO_SIGNOFF) || miss flat-timing; \
	$(MAKE) --no-print-directory clock-slew BLOCK=rob_top BUILD=$(ECO_TOP) CHECKS_DIR=$(ECO_CHECKS_DIR) || miss clock-slew; \
	scripts/ir_instances $(ECO_SIGNOFF) build/signoff/rob_bank || miss ir-instances; \
	scripts/margins $(ECO_SIGNOFF) || miss margins; \
	status=0; \
	if [ -s $$misses ]; then echo "eco-checks: failed:"; cat $$misses; status=1; fi; \
	rm -f $$misses; exit $$status

# The 16 chains keep release 2.0's lengths, latches and partitions.
ECO_SCAN_REFERENCE ?= $(CHECKS_DIR)/scan_shift_rob_top.txt
eco-scan-lengths:
	scripts/scan_lengths $(ECO_SCAN_REFERENCE) $(ECO_CHECKS_DIR)/scan_shift_rob_top.txt

# ---- Bench of the patched sources -----------------------------------------
ECO_BENCH_CHECKS ?= lock,design,bench

.PHONY: eco-bench
eco-bench: $(ECO_STAMP)
	signoff run signoff/rob_top-$(ECO).toml --only $(ECO_BENCH_CHECKS) --out build/signoff/rob_top-$(ECO)-bench

# ---- Picture ---------------------------------------------------------------
# The upper left of the top, where the change lies, with its nets highlighted
.PHONY: eco-picture
eco-picture: $(ECO_TOP)/rob_top_eco.png

$(ECO_TOP)/rob_top_eco.png: $(ECO_TOP)/final.odb $(call stamps,flow/rob_top/picture_eco.tcl)
	QT_QPA_PLATFORM=offscreen BLOCK=rob_top BUILD=$(ECO_TOP) \
	    openroad -gui -no_splash -threads $(THREADS) -log $(ECO_TOP)/picture_eco.log flow/rob_top/picture_eco.tcl
