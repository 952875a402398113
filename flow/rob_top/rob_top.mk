# ----------------------------------------------------------------------------
# rob_top.mk : top level dependencies on the partition views
# ----------------------------------------------------------------------------

PARTITION_VIEWS ?= build/rob_bank/views
export PARTITION_VIEWS
# The Liberty views of the layout stages (flow/rob_top/setup.tcl)
PARTITION_LAYOUT_LIBS := $(dir $(PARTITION_VIEWS))layout_views

ifeq ($(BLOCK),rob_top)

PARTITION_LEF := $(PARTITION_VIEWS)/rob_bank.lef
PARTITION_LIB := $(PARTITION_LAYOUT_LIBS)/rob_bank_SS.lib $(PARTITION_LAYOUT_LIBS)/rob_bank_FF.lib

# Synthesis keeps rob_bank as a black box and times its pins by the
# partition's slow view.
$(BUILD)/synth.v: $(PARTITION_LAYOUT_LIBS)/rob_bank_SS.lib
$(BUILD)/synth.v: export SYNTH_PARTITION_LIBERTY := $(PARTITION_LAYOUT_LIBS)/rob_bank_SS.lib

# The outline is sized from the partition abstract, and the grid is aligned
# to the bump array.
$(BUILD)/floorplan.odb: $(PARTITION_LEF) $(PARTITION_LIB) $(call stamps,flow/rob_top/bumps.tcl)
$(BUILD)/place.odb:     $(PARTITION_LEF) $(PARTITION_LIB)
$(BUILD)/cts.odb:       $(PARTITION_LEF) $(PARTITION_LIB)
$(BUILD)/route.odb:     $(PARTITION_LEF) $(PARTITION_LIB)

# Global route is a stage of its own, judged before detailed routing starts.
.PHONY: grt congestion
grt: $(BUILD)/grt.odb
congestion: $(BUILD)/congestion.png

$(BUILD)/grt.odb:   $(BUILD)/cts.odb $(call stamps,flow/rob_top/grt.tcl) $(STAGE_DEPS) $(PARTITION_LEF) $(PARTITION_LIB)
$(BUILD)/route.odb: $(BUILD)/grt.odb

$(BUILD)/congestion.png: $(BUILD)/grt.odb $(call stamps,flow/rob_top/congestion.py)
	python3 flow/rob_top/congestion.py $(BUILD)/congestion_map.txt $@

# The merged GDS takes the partition's abstract and layout beside the kit's
# own views.
PARTITION_GDS := build/rob_bank/final.gds
KIT_DIR       := $(FLOW_HOME)/platforms/asap7
GDS_INPUTS    := \
    --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
          $(sort $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
          $(sort $(wildcard $(KIT_DIR)/lef/fakeram*.lef)) $(PARTITION_LEF) \
    --gds $(sort $(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)) $(PARTITION_GDS)

$(BUILD)/final.gds: $(PARTITION_GDS) $(PARTITION_LEF)
$(BUILD)/$(BLOCK).png: $(PARTITION_LEF)

# A timing round on the parasitics of the last sign-off timing run. It
# rewrites the final database, so it is started by hand after that run.
.PHONY: eco
eco:
	$(PNR_RUN) -log $(BUILD)/eco.log flow/rob_top/eco.tcl

# Missing partition views and layout come from the partition's own flow.
# The top's synthesis variables reach these recipes too, and would make the
# partition's synthesis look for its own view.
$(PARTITION_LEF) $(PARTITION_LIB) $(PARTITION_LAYOUT_LIBS)/rob_bank_TT.lib \
$(foreach corner,SS TT FF,$(PARTITION_VIEWS)/rob_bank_$(corner).lib):
	env -u SYNTH_PARTITION_LIBERTY $(MAKE) views BLOCK=rob_bank
$(PARTITION_GDS):
	env -u SYNTH_PARTITION_LIBERTY $(MAKE) gds BLOCK=rob_bank

endif
