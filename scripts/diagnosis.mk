# ----------------------------------------------------------------------------
# diagnosis.mk : hold pads, clock tree, repair and power of rob_top
# ----------------------------------------------------------------------------

# Release 2.0's top database as make signoff builds it, and the sign-off runs
# of both levels beside it. DIAG_MAKE_LOG is the output of that make signoff,
# which alone holds every timing round's hold repair.
DIAG_BUILD    ?= build
DIAG_OUT      ?= build/diagnosis
DIAG_MAKE_LOG ?=
STA_RUN        = openroad -exit -no_splash -threads $(THREADS)

.PHONY: diagnosis diagnosis-hold diagnosis-clock diagnosis-power diagnosis-pictures

diagnosis: diagnosis-hold diagnosis-clock diagnosis-power diagnosis-pictures

# ---- Hold pads ---------------------------------------------------------------
# The endpoint sessions run in the open timer, which times every endpoint as
# sign-off does. The layout tool's session is kept as a comparison, since its
# repairs placed the pads.
diagnosis-hold:
	mkdir -p $(DIAG_OUT)/hold
	export DIAG_BUILD=$(DIAG_BUILD) DIAG_OUT=$(DIAG_OUT)/hold; \
	$(STA_RUN) -log $(DIAG_OUT)/hold/measure.log scripts/diag_hold_pads.tcl && \
	DIAG_CORNER=SS $(STA_RUN) -log $(DIAG_OUT)/hold/check_func_SS.log scripts/diag_hold_check.tcl && \
	DIAG_MODE=shift $(STA_RUN) -log $(DIAG_OUT)/hold/check_shift_FF.log scripts/diag_hold_check.tcl && \
	DIAG_SCAN_EN=1 $(STA_RUN) -log $(DIAG_OUT)/hold/check_func_FF_scan_en1.log scripts/diag_hold_check.tcl && \
	DIAG_TAG=layout $(PNR_RUN) -log $(DIAG_OUT)/hold/check_func_FF_layout.log scripts/diag_hold_check.tcl && \
	DIAG_MAKE_LOG=$(DIAG_MAKE_LOG) python3 scripts/diag_hold_pads.py

# ---- Clock tree and repair cells ---------------------------------------------
diagnosis-clock:
	mkdir -p $(DIAG_OUT)/clock/logs
	export DIAG_BUILD=$(DIAG_BUILD) DIAG_OUT=$(DIAG_OUT)/clock; \
	for corner in SS FF; do \
	    DIAG_CORNER=$$corner $(PNR_RUN) -log $(DIAG_OUT)/clock/logs/clock_tree_$$corner.log scripts/diag_clock_tree.tcl || exit 1; \
	    DIAG_CORNER=$$corner $(PNR_RUN) -log $(DIAG_OUT)/clock/logs/clock_bank_$$corner.log scripts/diag_clock_bank.tcl || exit 1; \
	done; \
	$(PNR_RUN) -log $(DIAG_OUT)/clock/logs/repair.log scripts/diag_repair.tcl && \
	python3 scripts/diag_clock_repair.py

# ---- Power -------------------------------------------------------------------
# Sign-off's power inputs are read again, with the registers' data pins held
# still once to find their clock pins' share.
diagnosis-power:
	mkdir -p $(DIAG_OUT)/power/logs
	export DIAG_BUILD=$(DIAG_BUILD) DIAG_OUT=$(DIAG_OUT)/power; \
	DIAG_STEP=power $(STA_RUN) -no_init -log $(DIAG_OUT)/power/logs/power.log scripts/diag_power.tcl || exit 1; \
	for corner in SS FF; do \
	    DIAG_STEP=timing DIAG_CORNER=$$corner DIAG_TIMING_DB=layout \
	        $(PNR_RUN) -log $(DIAG_OUT)/power/logs/timing_$${corner}_layout.log scripts/diag_power.tcl || exit 1; \
	    DIAG_STEP=timing DIAG_CORNER=$$corner DIAG_TIMING_DB=signoff \
	        $(STA_RUN) -log $(DIAG_OUT)/power/logs/timing_$${corner}_signoff.log scripts/diag_power.tcl || exit 1; \
	done; \
	python3 scripts/diag_power.py

# ---- Pictures ----------------------------------------------------------------
diagnosis-pictures:
	mkdir -p $(DIAG_OUT)/power/logs
	for picture in hold clock; do \
	    DIAG_BUILD=$(DIAG_BUILD) DIAG_OUT=$(DIAG_OUT)/power DIAG_PICTURE=$$picture QT_QPA_PLATFORM=offscreen \
	        timeout 600 openroad -gui -no_splash -threads $(THREADS) -log $(DIAG_OUT)/power/logs/picture_$$picture.log \
	        scripts/diag_picture.tcl || exit 1; \
	done
