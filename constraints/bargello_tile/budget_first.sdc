# =============================================================================
# budget_first.sdc  Tile port budgets, first version
# =============================================================================
# Times in ps. Read after func.sdc and clock_driver.sdc. Kept beside the
# second version, which the flow and sign-off read.

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------
# Delays count from the mean clock arrival at this tile's registers. The
# registers on the other side of each port are taken to see the same latency.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# Outer edge
# -----------------------------------------------------------------------------
# The top's budget plus 50 ps for its port buffer and wire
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

# -----------------------------------------------------------------------------
# Spine edge
# -----------------------------------------------------------------------------
# Every spine-edge port is registered inside the tile.
set spine_inputs  [get_ports -filter "direction == input" {link_in* grant_* rx_start* cnt_valid* cnt_count* ready_early cfg_timeout* slot_start rst_n scan_en test_mode scan_in*}]
set spine_outputs [get_ports -filter "direction == output" {link_out* req_* served_* cnt_pop* slot_release* scan_out*}]

set_input_delay  {*}$outside -max 650 $spine_inputs
set_input_delay  {*}$outside -min 0   $spine_inputs
set_output_delay {*}$outside -max 650 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs
