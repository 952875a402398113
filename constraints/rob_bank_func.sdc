# ----------------------------------------------------------------------------
# rob_bank_func.sdc : partition constraints, functional mode
# ----------------------------------------------------------------------------
# Units are ps and fF, as in the ASAP7 libraries.

# ---- Clock -----------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]

# ---- Mode ------------------------------------------------------------------
# Functional mode holds the scan enable low, so scan flops capture D and the
# clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass of the top is off in functional mode.
set_case_analysis 0 [get_ports test_mode]

# ---- Interfaces ------------------------------------------------------------
source constraints/rob_bank_io.sdc
