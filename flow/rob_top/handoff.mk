# ----------------------------------------------------------------------------
# handoff.mk : rob_top views for the integrator
# ----------------------------------------------------------------------------

HANDOFF_DIR      := build/handoff
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift
HANDOFF_SIGNOFF  := build/signoff

# Each level's layout folder is also the name of its sign-off run.
HANDOFF_TOP_RUN  ?= rob_top
HANDOFF_BANK_RUN ?= rob_bank
HANDOFF_TOP      := build/$(HANDOFF_TOP_RUN)
HANDOFF_BANK     := build/$(HANDOFF_BANK_RUN)
HANDOFF_BANK_LIB := $(HANDOFF_BANK)/views
HANDOFF_LOGS     := $(HANDOFF_DIR)/logs
HANDOFF_TOP_ENV  := BLOCK=rob_top BUILD=$(HANDOFF_TOP) HANDOFF_DIR=$(HANDOFF_DIR) PARTITION_VIEWS=$(HANDOFF_BANK_LIB) \
                    PARTITION_LIBS=$(HANDOFF_BANK_LIB)
HANDOFF_TOP_DEPS  = $(HANDOFF_TOP)/final.odb $(HANDOFF_BANK_LIB)/rob_bank.lef \
                    $(call stamps,flow/rob_top/setup.tcl $(FLOW_LIB) constraints/rob_top_func.sdc constraints/rob_top_shift.sdc)

HANDOFF_SPEF  := $(foreach level,rob_top rob_bank,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef))
HANDOFF_VIEWS := $(HANDOFF_DIR)/README.txt $(HANDOFF_DIR)/rob_top.gds $(HANDOFF_DIR)/rob_top.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rob_top_$(corner).lib) \
                 $(HANDOFF_DIR)/rob_top.v $(HANDOFF_DIR)/rob_bank.v $(HANDOFF_SPEF) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/rob_top_$(mode).sdc)
HANDOFF_COMPARE := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/model_vs_flat_$(corner).txt)
HANDOFF_CHECKS  := $(HANDOFF_DIR)/handoff_check.txt $(HANDOFF_COMPARE)
HANDOFF_REPORTS := $(HANDOFF_DIR)/reference_pins.txt

.PHONY: handoff handoff-case
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(HANDOFF_REPORTS)

# ---- Layout ----------------------------------------------------------------
$(HANDOFF_DIR)/rob_top.gds: $(HANDOFF_TOP)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/README.txt: $(call stamps,flow/rob_top/handoff.mk)
	mkdir -p $(@D)
	{ echo "rob_top hand-off views, from the layout $(HANDOFF_TOP)"; echo; \
	  echo "rob_top.gds holds rob_top merged with the four rob_bank partitions and the"; \
	  echo "ASAP7 standard cells. The four tag context SRAMs (fakeram7_256x34) are"; \
	  echo "empty abstract cells in it, with no layout of their own."; echo; \
	  echo "rob_top.lef is the abstract of the L-shaped outline. Its blockages leave"; \
	  echo "the notch at the lower left free, and VDD and VSS are pins on the M9 straps."; \
	  echo "rob_top_SS.lib, rob_top_TT.lib and rob_top_FF.lib are the timing models of"; \
	  echo "the functional mode, without port drivers. The layout tool's model writer"; \
	  echo "leaves the full adder's output-to-output arc out of some input arcs, so each"; \
	  echo "input arc is shifted to the top's own timing at zero transitions; the"; \
	  echo "shifts are listed in model_calibration_SS.txt, _TT.txt and _FF.txt."; echo; \
	  echo "The setup and hold arcs of the models hold the 5% on-chip variation"; \
	  echo "derates of the block, and the clock-to-output arcs hold none. The chip's"; \
	  echo "own cell-delay derates (set_timing_derate -cell_delay) must therefore"; \
	  echo "apply to the rob_top cell, and a -cell_check derate must not. With them"; \
	  echo "each model agrees with flat timing of both netlists at its corner within"; \
	  echo "the 5 ps that the hand-off check holds it to (model_vs_flat_SS.txt,"; \
	  echo "model_vs_flat_TT.txt and model_vs_flat_FF.txt). rst_n is the"; \
	  echo "exception, because its arc is the recovery check of the reset"; \
	  echo "synchronizer against clk, and the set_max_delay bound of its wire does"; \
	  echo "not carry over to the model."; echo; \
	  echo "rob_top.v and rob_bank.v are the final netlists of both levels, in two"; \
	  echo "files. rob_top.v instantiates rob_bank four times and does not define it."; \
	  echo "spef/ holds the parasitics of each level at each corner. ASAP7 has one"; \
	  echo "set of extraction rules, so the three corners of a level are alike."; echo; \
	  echo "rob_top_func.sdc and rob_top_shift.sdc are the constraints of each mode"; \
	  echo "with every command resolved. Times are in ps and loads in fF. Each port"; \
	  echo "budget counts from the clock pin of the register nearest the mean clock"; \
	  echo "arrival at SS (-reference_pin), so the constraints need rob_top.v."; \
	  echo "reference_pins.txt gives that pin's clock arrival at each corner less"; \
	  echo "the arrival at the pin nearest the corner's own mean."; } > $@

# ---- Abstract --------------------------------------------------------------
$(HANDOFF_DIR)/rob_top.lef: $(HANDOFF_TOP_DEPS) $(call stamps,flow/rob_top/abstract.tcl)
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_TOP_ENV) $(PNR_RUN) -log $(HANDOFF_LOGS)/abstract.log flow/rob_top/abstract.tcl

# ---- Parasitics ------------------------------------------------------------
# Sign-off's parasitics of a level are taken only while its layout copy is
# the final DEF. Else the SPEF of the partition's views is taken
# (flow/lib/extract.tcl), and the top is extracted in its model session.
handoff_signoff_current = test -f $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(2).spef && \
    cmp -s $(HANDOFF_SIGNOFF)/$(1)/layout/final.def build/$(1)/final.def

$(HANDOFF_DIR)/spef/rob_bank_%.spef: $(HANDOFF_BANK)/final.odb
	mkdir -p $(@D)
	if $(call handoff_signoff_current,$(HANDOFF_BANK_RUN),$*); then \
	    cp $(HANDOFF_SIGNOFF)/$(HANDOFF_BANK_RUN)/parasitics/$*.spef $@; \
	elif test $(HANDOFF_BANK)/views.spef -nt $(HANDOFF_BANK)/final.odb; then \
	    cp $(HANDOFF_BANK)/views.spef $@; \
	else \
	    echo "handoff: no parasitics of rob_bank at $*, run make views BLOCK=rob_bank"; exit 1; \
	fi

$(HANDOFF_DIR)/spef/rob_top_%.spef: $(HANDOFF_DIR)/rob_top_%.lib ;

# ---- Timing models ---------------------------------------------------------
# The model writer leaves some paths out of an input's setup arc (the full
# adder's output-to-output arc), so each input arc is then set to the top's
# own figure at zero transitions, from the same layout, libraries and
# parasitics (model_calibration_CORNER.txt lists every shift).
$(HANDOFF_DIR)/rob_top_%.lib: $(HANDOFF_TOP_DEPS) $(HANDOFF_BANK_LIB)/rob_bank_%.lib \
                              $(call stamps,flow/rob_top/views.tcl flow/rob_top/model_figures.tcl scripts/model_calibrate.py)
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)/spef
	rm -f $(HANDOFF_DIR)/spef/rob_top_$*.spef
	if $(call handoff_signoff_current,$(HANDOFF_TOP_RUN),$*); then \
	    cp $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_RUN)/parasitics/$*.spef $(HANDOFF_DIR)/spef/rob_top_$*.spef; \
	fi
	VIEW_CORNER=$* $(HANDOFF_TOP_ENV) $(PNR_RUN) -log $(HANDOFF_LOGS)/views_$*.log flow/rob_top/views.tcl
	VIEW_CORNER=$* $(HANDOFF_TOP_ENV) $(PNR_RUN) -log $(HANDOFF_LOGS)/model_figures_$*.log \
	    flow/rob_top/model_figures.tcl || { rm -f $@; exit 1; }
	$(PYTHON) scripts/model_calibrate.py $@ $(HANDOFF_DIR)/model_figures_$*.txt \
	    --report $(HANDOFF_DIR)/model_calibration_$*.txt || { rm -f $@; exit 1; }

# ---- Netlists --------------------------------------------------------------
$(HANDOFF_DIR)/rob_top.v: $(HANDOFF_TOP)/final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/rob_bank.v: $(HANDOFF_BANK)/final.v
	mkdir -p $(@D)
	cp $< $@

# ---- Constraints -----------------------------------------------------------
$(HANDOFF_DIR)/rob_top_%.sdc: $(HANDOFF_TOP_DEPS) $(HANDOFF_DIR)/spef/rob_top_SS.spef \
                              $(HANDOFF_BANK_LIB)/rob_bank_SS.lib $(call stamps,flow/rob_top/handoff.tcl)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_MODE=$* $(HANDOFF_TOP_ENV) $(PNR_RUN) -log $(HANDOFF_LOGS)/sdc_$*.log flow/rob_top/handoff.tcl

# ---- Checks ----------------------------------------------------------------
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rob_top_$(corner).lib)

$(HANDOFF_DIR)/handoff_check.txt: $(HANDOFF_DIR)/rob_top.lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/rob_top.v \
                                  $(HANDOFF_TOP)/final.def $(call stamps,scripts/handoff_check.py)
	scripts/handoff_check.py views --lef $(HANDOFF_DIR)/rob_top.lef --def $(HANDOFF_TOP)/final.def \
	    --netlist $(HANDOFF_DIR)/rob_top.v --lib $(HANDOFF_LIBS) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

# Port timing at each corner: flat with and without derates, and the model
# of the corner itself in a wrapper with the derates of the constraints
HANDOFF_PORT_DEPS := $(call stamps,scripts/handoff_check.tcl constraints/rob_top_func.sdc flow/lib/platform.tcl)
HANDOFF_FLAT      := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/flat_ports_$(corner).txt)
HANDOFF_FLAT_RAW  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/flat_ports_$(corner)_without_derates.txt)
HANDOFF_MODEL     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/model_ports_$(corner).txt)

$(HANDOFF_FLAT): $(HANDOFF_DIR)/flat_ports_%.txt: $(HANDOFF_DIR)/rob_top.v $(HANDOFF_DIR)/rob_bank.v \
                 $(HANDOFF_DIR)/spef/rob_top_%.spef $(HANDOFF_DIR)/spef/rob_bank_%.spef $(HANDOFF_PORT_DEPS)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* HANDOFF_OUT=$@ \
	    $(PNR_RUN) -log $(HANDOFF_LOGS)/flat_$*.log scripts/handoff_check.tcl

$(HANDOFF_FLAT_RAW): $(HANDOFF_DIR)/flat_ports_%_without_derates.txt: $(HANDOFF_DIR)/rob_top.v $(HANDOFF_DIR)/rob_bank.v \
                     $(HANDOFF_DIR)/spef/rob_top_%.spef $(HANDOFF_DIR)/spef/rob_bank_%.spef $(HANDOFF_PORT_DEPS)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* HANDOFF_OUT=$@ HANDOFF_DERATE=0 \
	    $(PNR_RUN) -log $(HANDOFF_LOGS)/flat_$*_without_derates.log scripts/handoff_check.tcl

$(HANDOFF_MODEL): $(HANDOFF_DIR)/model_ports_%.txt: $(HANDOFF_DIR)/rob_top_%.lib $(HANDOFF_PORT_DEPS)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* HANDOFF_MODEL=1 HANDOFF_OUT=$@ \
	    $(PNR_RUN) -log $(HANDOFF_LOGS)/model_$*.log scripts/handoff_check.tcl

# Arguments: the model, its port timing and the corner of the flat figures
handoff_compare = scripts/handoff_check.py compare --lib $(1) --sdc $(HANDOFF_DIR)/rob_top_func.sdc \
    --flat $(HANDOFF_DIR)/flat_ports_$(3).txt --flat-without-derates $(HANDOFF_DIR)/flat_ports_$(3)_without_derates.txt \
    --model-timing $(2)

$(HANDOFF_COMPARE): $(HANDOFF_DIR)/model_vs_flat_%.txt: $(HANDOFF_DIR)/rob_top_%.lib $(HANDOFF_DIR)/rob_top_func.sdc \
                    $(HANDOFF_DIR)/flat_ports_%.txt $(HANDOFF_DIR)/flat_ports_%_without_derates.txt \
                    $(HANDOFF_DIR)/model_ports_%.txt $(call stamps,scripts/handoff_check.py)
	$(call handoff_compare,$(HANDOFF_DIR)/rob_top_$*.lib,$(HANDOFF_DIR)/model_ports_$*.txt,$*) --out $@.part
	mv $@.part $@

# Clock arrival of the resolved SDC's reference pin at each corner and mode,
# against the pin nearest that corner's own mean arrival
HANDOFF_REFERENCE := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/reference_$(mode)_$(corner).txt))

$(HANDOFF_REFERENCE): $(HANDOFF_DIR)/reference_%.txt: $(HANDOFF_TOP_DEPS) $(HANDOFF_SPEF) \
                      $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/rob_top_$(mode).sdc) \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BANK_LIB)/rob_bank_$(corner).lib) \
                      $(call stamps,scripts/handoff_reference.tcl)
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_OUT=$@ \
	    $(HANDOFF_TOP_ENV) $(PNR_RUN) -log $(HANDOFF_LOGS)/reference_$*.log scripts/handoff_reference.tcl

$(HANDOFF_DIR)/reference_pins.txt: $(HANDOFF_REFERENCE)
	{ echo "Clock arrival at the reference pin of the resolved SDC less that at the"; \
	  echo "pin nearest the corner's own mean arrival, in ps"; echo; \
	  printf "%-6s %-6s %8s %8s\n" mode corner late early; \
	  for table in $^; do \
	      awk 'NR == 2 { corner = $$1; mode = $$2; late = $$4; early = $$5 } \
	           NR == 3 { printf "%-6s %-6s %+8.2f %+8.2f\n", mode, corner, late - $$4, early - $$5 } \
	           END { if (NR != 3) { print "no figures in " FILENAME > "/dev/stderr"; exit 1 } }' $$table; \
	  done; } > $@

# ---- Bad inputs ------------------------------------------------------------
# One pin of the abstract moved by a track, one input of the slow model
# turned into an output, and every arc of scan_out[0] taken out of the slow
# model, which its port timing must then miss. This target fails only when
# the check fails on all three. Bad inputs that could not be made, or came
# out unchanged, let it pass, so that check-cases lists the case.
HANDOFF_CASE_DIR := $(or $(CHECKS_DIR),build/checks)/cases/handoff
HANDOFF_CASE_CUT := $(HANDOFF_CASE_DIR)/arcs_removed

# The timing groups of one pin are dropped by counting braces.
handoff_drop_arcs = awk '/^ *pin\("$(1)"\)/ { inside = 1; level = 0 } \
    inside && /^ *timing\(\)/ { skip = 1; depth = 0 } \
    skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } \
    inside { level += gsub(/\{/, "{") - gsub(/\}/, "}"); if (level == 0) inside = 0 } \
    { print }' $(2)

handoff-case: $(HANDOFF_DIR)/rob_top.lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/rob_top.v $(HANDOFF_DIR)/rob_top_func.sdc \
              $(HANDOFF_DIR)/flat_ports_SS.txt $(HANDOFF_DIR)/flat_ports_SS_without_derates.txt
	mkdir -p $(HANDOFF_CASE_CUT)
	sed -f tests/cases/handoff_pin_moved.sed $(HANDOFF_DIR)/rob_top.lef > $(HANDOFF_CASE_DIR)/rob_top.lef && \
	sed -f tests/cases/handoff_input_flipped.sed $(HANDOFF_DIR)/rob_top_SS.lib > $(HANDOFF_CASE_DIR)/rob_top_SS.lib && \
	$(call handoff_drop_arcs,scan_out\[0\],$(HANDOFF_DIR)/rob_top_SS.lib) > $(HANDOFF_CASE_CUT)/rob_top_SS.lib || \
	    { echo "handoff-case: bad inputs not made"; exit 0; }; \
	for view in rob_top.lef rob_top_SS.lib arcs_removed/rob_top_SS.lib; do \
	    if cmp -s $(HANDOFF_DIR)/$${view##*/} $(HANDOFF_CASE_DIR)/$$view; then \
	        echo "handoff-case: $$view unchanged by its case"; exit 0; \
	    fi; \
	done; \
	HANDOFF_DIR=$(HANDOFF_CASE_CUT) HANDOFF_CORNER=SS HANDOFF_MODEL=1 HANDOFF_OUT=$(HANDOFF_CASE_CUT)/model_ports_SS.txt \
	    $(PNR_RUN) -log $(HANDOFF_CASE_CUT)/model_SS.log scripts/handoff_check.tcl || \
	    { echo "handoff-case: the model without scan_out[0]'s arcs was not timed"; exit 0; }; \
	caught=0; \
	scripts/handoff_check.py views --lef $(HANDOFF_CASE_DIR)/rob_top.lef --def $(HANDOFF_TOP)/final.def \
	    --netlist $(HANDOFF_DIR)/rob_top.v --lib $(HANDOFF_DIR)/rob_top_SS.lib || caught=$$((caught + 1)); \
	scripts/handoff_check.py views --lef $(HANDOFF_DIR)/rob_top.lef --def $(HANDOFF_TOP)/final.def \
	    --netlist $(HANDOFF_DIR)/rob_top.v --lib $(HANDOFF_CASE_DIR)/rob_top_SS.lib || caught=$$((caught + 1)); \
	if ! $(call handoff_compare,$(HANDOFF_CASE_CUT)/rob_top_SS.lib,$(HANDOFF_CASE_CUT)/model_ports_SS.txt,SS) \
	    > $(HANDOFF_CASE_CUT)/model_vs_flat.txt; then \
	    if grep "port without a figure" $(HANDOFF_CASE_CUT)/model_vs_flat.txt; then caught=$$((caught + 1)); fi; \
	fi; \
	test $$caught -ne 3
