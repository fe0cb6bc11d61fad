# =============================================================================
# func.sdc  Tile functional mode, 1.0 GHz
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
set data_inputs [get_ports -filter "direction == input" {ing* egr* link_in* grant_* rx_start* cnt_valid* cnt_count* ready_early cfg_timeout* slot_start rst_n scan_en test_mode scan_in*}]
set data_outputs [all_outputs]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 $data_outputs

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Delays count from the mean clock arrival at this tile's registers. The
# registers on the other side of each port are taken to see the same latency.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Outer edge: the top's budget plus 50 ps for its port buffer and wire
set ingress_inputs  [get_ports -filter "direction == input" ing*]
set ingress_outputs [get_ports -filter "direction == output" ing*]
set egress_inputs   [get_ports -filter "direction == input" egr*]
set egress_outputs  [get_ports -filter "direction == output" egr*]

set_input_delay  {*}$outside -max 500 $ingress_inputs
set_input_delay  {*}$outside -min 0   $ingress_inputs
set_output_delay {*}$outside -max 500 $ingress_outputs
set_output_delay {*}$outside -min 0   $ingress_outputs
set_input_delay  {*}$outside -max 450 $egress_inputs
set_input_delay  {*}$outside -min 0   $egress_inputs
set_output_delay {*}$outside -max 450 $egress_outputs
set_output_delay {*}$outside -min 0   $egress_outputs

# Spine edge: every port is registered inside the tile
set spine_inputs  [get_ports -filter "direction == input" {link_in* grant_* rx_start* cnt_valid* cnt_count* ready_early cfg_timeout* slot_start rst_n scan_en test_mode scan_in*}]
set spine_outputs [get_ports -filter "direction == output" {link_out* req_* served_* cnt_pop* slot_release* scan_out*}]

set_input_delay  {*}$outside -max 650 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 650 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs
