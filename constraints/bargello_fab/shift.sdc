# =============================================================================
# shift.sdc  Top scan shift mode, 200 MHz
# =============================================================================
# Times in ps, capacitances in fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file Liberty is typical only, so its cells carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode holds scan enable and test mode on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set data_inputs [get_ports -filter "direction == input" {ing* egr* reg_* rst_n scan_en test_mode scan_in*}]
set data_outputs [all_outputs]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 $data_outputs

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the registers. The registers
# outside each port are taken to see the same latency.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set synchronous_inputs [get_ports -filter "direction == input" {ing* egr* reg_* scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -max 2000 $synchronous_inputs
set_input_delay  {*}$outside -min 0    $synchronous_inputs
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 0    $data_outputs

# -----------------------------------------------------------------------------
# Asynchronous reset
# -----------------------------------------------------------------------------
# rst_n has no clock: it goes straight to the asynchronous pins of the
# spine's reset synchroniser, whose release is retimed by its four stages.
# The wire is bounded to one shift period, and hold is not checked.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
