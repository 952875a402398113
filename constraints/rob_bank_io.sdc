# ----------------------------------------------------------------------------
# rob_bank_io.sdc : partition margins, derates and port budgets
# ----------------------------------------------------------------------------
# Sourced by each mode file after its clock and case analysis.

# ---- Clock margins ---------------------------------------------------------
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# Clock pins are held to 60 ps at TT in sign-off. Cell transitions are 1.35
# to 1.5 times as long at SS, so 80 ps at every corner keeps TT under 60.
set_max_transition 80 -clock_path [all_clocks]

# ---- Derates ---------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
# The SRAM views are typical only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ---- Drivers and loads -----------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---- Port budgets ----------------------------------------------------------
# Budgets count from the mean clock arrival at the partition registers.
# Registered ports leave the top 600 ps to reach an input and 700 ps from an
# output, because the top register can be about 550 um away.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---- Reset and scan --------------------------------------------------------
set_input_delay  {*}$outside -max 600 [get_ports {rst_n scan_en test_mode scan_in}]
set_input_delay  {*}$outside -min   0 [get_ports {rst_n scan_en test_mode scan_in}]
set_output_delay {*}$outside -max 700 [get_ports scan_out]
set_output_delay {*}$outside -min   0 [get_ports scan_out]

# ---- Crossbar --------------------------------------------------------------
set xbar_inputs [get_ports {xbar_valid xbar_link* xbar_data* xbar_tag* xbar_beat* xbar_poison xbar_length* xbar_last xbar_bad xbar_stale}]
set_input_delay  {*}$outside -max 600 $xbar_inputs
set_input_delay  {*}$outside -min   0 $xbar_inputs
set_output_delay {*}$outside -max 700 [get_ports xbar_slot_free*]
set_output_delay {*}$outside -min   0 [get_ports xbar_slot_free*]

# ---- Allocation and notices ------------------------------------------------
set_input_delay  {*}$outside -max 600 [get_ports alloc_*]
set_input_delay  {*}$outside -min   0 [get_ports alloc_*]
set_output_delay {*}$outside -max 700 [get_ports {done_* relaxed_*}]
set_output_delay {*}$outside -min   0 [get_ports {done_* relaxed_*}]

# ---- Retire and line -------------------------------------------------------
# The retire request is not registered at the boundary. It drives the SRAM
# enable and address through the wrapper mux in the same cycle, so the top
# may use only 450 ps for its grant register and route.
set_input_delay  {*}$outside -max 450 [get_ports retire_*]
set_input_delay  {*}$outside -min   0 [get_ports retire_*]
set_output_delay {*}$outside -max 700 [get_ports line_*]
set_output_delay {*}$outside -min   0 [get_ports line_*]

# ---- Error injection and events --------------------------------------------
set_input_delay  {*}$outside -max 600 [get_ports {err_inject_arm err_inject_beat* err_inject_double err_inject_bit_*}]
set_input_delay  {*}$outside -min   0 [get_ports {err_inject_arm err_inject_beat* err_inject_double err_inject_bit_*}]
set_output_delay {*}$outside -max 700 [get_ports {err_inject_taken err_corrected err_uncorrected err_spurious err_duplicate err_malformed}]
set_output_delay {*}$outside -min   0 [get_ports {err_inject_taken err_corrected err_uncorrected err_spurious err_duplicate err_malformed}]

# ---- Memory BIST -----------------------------------------------------------
set_input_delay  {*}$outside -max 600 [get_ports bist_start]
set_input_delay  {*}$outside -min   0 [get_ports bist_start]
set_output_delay {*}$outside -max 700 [get_ports {bist_busy bist_done bist_fail* bist_idle}]
set_output_delay {*}$outside -min   0 [get_ports {bist_busy bist_done bist_fail* bist_idle}]
