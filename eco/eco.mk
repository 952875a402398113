# ----------------------------------------------------------------------------
# eco.mk : release 1.1 candidate hold ECO on release 1.0
# ----------------------------------------------------------------------------

# Release 1.0's sources and layout stay as they are. The patched sources are
# a copy under build/, and each level's ECO layout has a folder of its own.
ECO          := eco1
ECO_SOURCES  := build/$(ECO)
ECO_BANK     := build/rob_bank-$(ECO)
ECO_TOP      := build/rob_top-$(ECO)
ECO_PATCHES  := eco/rtl.patch eco/tb.patch
ECO_STAMP    := $(ECO_SOURCES)/applied

eco_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1)-$(ECO).json"))["files"]))')

.PHONY: eco-sources eco-bank eco-top eco-layout

# ---- Patched sources -------------------------------------------------------
eco-sources: $(ECO_STAMP)

$(ECO_STAMP): $(call stamps,$(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv))
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --forward < $$patch; \
	done
	touch $@

# ---- Partition -------------------------------------------------------------
# The synthesized patched RTL is only the reference of the equivalence check.
# The layout is release 1.0's final database with the hold added by the ECO
# stage, whose edits are written out in its script, and its views, fill and
# GDS are written again from it.
eco-bank: $(ECO_BANK)/final.gds $(ECO_BANK)/views/rob_bank.lef \
          $(foreach corner,$(VIEW_CORNERS),$(ECO_BANK)/views/rob_bank_$(corner).lib)

$(ECO_BANK)/synth.v: $(ECO_STAMP) $(call stamps,designs/rob_bank-$(ECO).json tools/synth.tcl flow/lib/platform.tcl constraints/rob_bank_func.sdc)
	mkdir -p $(@D)
	$(SYNTH_RUN) rob_bank $(ECO_BANK) constraints/rob_bank_func.sdc $(call eco_files,rob_bank) 2>&1 | tee $(ECO_BANK)/synth.log

$(ECO_BANK)/final.odb: build/rob_bank/final.odb \
                       $(call stamps,eco/rtl.patch flow/rob_bank/eco_hold.tcl flow/rob_bank/setup.tcl $(FLOW_LIB) constraints/rob_bank_func.sdc)
	mkdir -p $(@D)
	BLOCK=rob_bank BUILD=$(ECO_BANK) ECO_START=build/rob_bank \
	    $(PNR_RUN) -log $(ECO_BANK)/eco_hold.log flow/rob_bank/eco_hold.tcl

$(ECO_BANK)/final.gds: $(ECO_BANK)/final.odb $(call stamps,flow/lib/merge_gds.py)
	$(PYTHON) flow/lib/merge_gds.py --def $(ECO_BANK)/final.def --out $@ 2>&1 | tee $(ECO_BANK)/gds.log

$(ECO_BANK)/views/rob_bank.lef: $(ECO_BANK)/final.odb $(call stamps,flow/rob_bank/abstract.tcl)
	BLOCK=rob_bank BUILD=$(ECO_BANK) $(PNR_RUN) -log $(ECO_BANK)/abstract.log flow/rob_bank/abstract.tcl

$(ECO_BANK)/views/rob_bank_%.lib: $(ECO_BANK)/final.odb $(call stamps,flow/rob_bank/views.tcl)
	BLOCK=rob_bank BUILD=$(ECO_BANK) VIEW_CORNER=$* \
	    $(PNR_RUN) -log $(ECO_BANK)/views_$*.log flow/rob_bank/views.tcl

# ---- Top level -------------------------------------------------------------
# The top keeps release 1.0's netlist and layout. Its GDS is merged again
# with the new partition layout and abstract.
eco-top: $(ECO_TOP)/final.gds

$(ECO_TOP)/final.def: build/rob_top/final.odb
	mkdir -p $(@D)
	cp build/rob_top/final.def build/rob_top/final.v build/rob_top/final.odb $(@D)/

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_BANK)/final.gds $(ECO_BANK)/views/rob_bank.lef $(call stamps,flow/lib/merge_gds.py)
	$(PYTHON) flow/lib/merge_gds.py --def $(ECO_TOP)/final.def --out $@ \
	    --lef $(KIT_LEFS) $(ECO_BANK)/views/rob_bank.lef \
	    --gds $(KIT_GDS) $(ECO_BANK)/final.gds 2>&1 | tee $(ECO_TOP)/gds.log

KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
            $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef))
KIT_GDS  := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds))

eco-layout: eco-bank eco-top $(ECO_BANK)/synth.v
