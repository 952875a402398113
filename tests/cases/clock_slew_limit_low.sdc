# ----------------------------------------------------------------------------
# clock_slew_limit_low.sdc : partition clock network held to 5 ps
# ----------------------------------------------------------------------------

source constraints/rob_bank_func.sdc

set_max_transition 5 -clock_path [all_clocks]
