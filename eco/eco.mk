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
