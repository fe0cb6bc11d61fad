# =============================================================================
# func.sdc  Top functional mode, 1.0 GHz
# =============================================================================
# Times in ps, capacitances in fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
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
# Functional mode holds scan shift and test mode off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# Delays count from the mean clock arrival at the registers, as the
# specification states its budgets. The registers outside each port are
# taken to see the same latency.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress streams and their credits
set_input_delay  {*}$outside -max 450 [get_ports -filter "direction == input" ing*]
set_input_delay  {*}$outside -min 0   [get_ports -filter "direction == input" ing*]
set_output_delay {*}$outside -max 450 [get_ports -filter "direction == output" ing*]
set_output_delay {*}$outside -min 0   [get_ports -filter "direction == output" ing*]

# Egress streams and their credits
set_input_delay  {*}$outside -max 400 [get_ports -filter "direction == input" egr*]
set_input_delay  {*}$outside -min 0   [get_ports -filter "direction == input" egr*]
set_output_delay {*}$outside -max 400 [get_ports -filter "direction == output" egr*]
set_output_delay {*}$outside -min 0   [get_ports -filter "direction == output" egr*]

# Register port
set_input_delay  {*}$outside -max 550 [get_ports -filter "direction == input" reg_*]
set_input_delay  {*}$outside -min 0   [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$outside -max 550 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$outside -min 0   [get_ports -filter "direction == output" reg_*]

# Status and test
set_input_delay  {*}$outside -max 500 [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports {fab_ready scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {fab_ready scan_out*}]

# A scan input reaches only the SI pins at the head of its chains, which
# scan_en held at 0 deselects in this mode. Its setup paths carry no data
# here and are timed in shift mode; hold stays checked.
set_false_path -setup -from [get_ports scan_in*]

# -----------------------------------------------------------------------------
# Asynchronous reset
# -----------------------------------------------------------------------------
# rst_n has no clock: it goes straight to the asynchronous pins of the
# spine's reset synchroniser, whose release is retimed by its four stages.
# The wire is bounded to one period, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
