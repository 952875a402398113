# ----------------------------------------------------------------------------
# tools.mk : synthesis, layout, simulation and equivalence commands
# ----------------------------------------------------------------------------

# ---- Tools -----------------------------------------------------------------
SYNTH      := gatesyn
PNR        := laypnr
SIM        := poppy
EQUIV      := eqcheck

# ---- Commands --------------------------------------------------------------
# synthesis: BLOCK OUT_DIR SDC RTL..
SYNTH_RUN   = $(SYNTH) tools/synth.tcl
# layout: one stage script
PNR_RUN     = $(PNR) -exit -no_splash -threads $(THREADS)
# equivalence of the last placed netlist against the RTL
EQUIV_RUN   = bash tools/equiv.sh

# ---- Versions --------------------------------------------------------------
tool-versions:
	@$(SYNTH) --version
	@$(PNR) -version
	@$(SIM) --version
	@$(EQUIV) --version
