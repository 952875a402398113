# ----------------------------------------------------------------------------
# rob_bank_shift.sdc : partition constraints, scan shift mode
# ----------------------------------------------------------------------------
# Units are ps and fF, as in the ASAP7 libraries.

# ---- Clock -----------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

# ---- Mode ------------------------------------------------------------------
# Shift mode holds the scan enable high, so every scan flop loads SI and every
# clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]
# The reset bypass of the top is on during scan.
set_case_analysis 1 [get_ports test_mode]

# ---- Interfaces ------------------------------------------------------------
source constraints/rob_bank_io.sdc
