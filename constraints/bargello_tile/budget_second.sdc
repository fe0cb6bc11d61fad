# =============================================================================
# budget_second.sdc  Tile port budgets, second version
# =============================================================================
# Times in ps. Read after func.sdc and clock_driver.sdc. The values are
# derived from the first flat run's boundary slacks in the specification's
# timing budget section.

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
# The top's budget plus 50 ps for its port buffer and wire, as before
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
# Spine edge inputs
# -----------------------------------------------------------------------------
set link_inputs    [get_ports link_in*]
set grant_inputs   [get_ports grant_*]
set start_inputs   [get_ports rx_start*]
set count_inputs   [get_ports {cnt_valid* cnt_count*}]
set control_inputs [get_ports {ready_early cfg_timeout* slot_start rst_n}]
set test_inputs    [get_ports {scan_en test_mode scan_in*}]

set_input_delay  {*}$outside -max 550 $link_inputs
set_input_delay  {*}$outside -max 310 $grant_inputs
set_input_delay  {*}$outside -max 350 $start_inputs
set_input_delay  {*}$outside -max 460 $count_inputs
set_input_delay  {*}$outside -max 500 $control_inputs
set_input_delay  {*}$outside -max 650 $test_inputs
set_input_delay  {*}$outside -min 0   [concat $link_inputs $grant_inputs $start_inputs $count_inputs $control_inputs $test_inputs]

# -----------------------------------------------------------------------------
# Spine edge outputs
# -----------------------------------------------------------------------------
set link_outputs    [get_ports link_out*]
set request_outputs [get_ports req_*]
set served_outputs  [get_ports served_*]
set pop_outputs     [get_ports cnt_pop*]
set release_outputs [get_ports slot_release*]
set test_outputs    [get_ports scan_out*]

set_output_delay {*}$outside -max 180 $link_outputs
set_output_delay {*}$outside -max 200 $request_outputs
set_output_delay {*}$outside -max 330 $served_outputs
set_output_delay {*}$outside -max 320 $pop_outputs
set_output_delay {*}$outside -max 350 $release_outputs
set_output_delay {*}$outside -max 650 $test_outputs
set_output_delay {*}$outside -min 0   [concat $link_outputs $request_outputs $served_outputs $pop_outputs $release_outputs $test_outputs]
