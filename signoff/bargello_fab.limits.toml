# Bargello-FAB top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 36000                      # twice the spine's estimate of 18,000; tiles are hardened

[limits]
ir_drop_pct = 2.4                  # top share of the 3% static drop; the tile keeps 0.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.0       # count FIFOs; each tile instance brings its own run's power

# Clock: 1.0 GHz functional, 200 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode
[[timing.port]]
name = ["ing*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["egr*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["reg*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Port budgets, scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Workload at 90% of line rate: 8 ports x 448 payload bits every 5 cycles = 716.8 Gb/s
[[goal]]
figure = "bench_throughput_gbps"
min = 709.6

[[goal]]
figure = "bench_ingress_stall_cycles"
max = 0

# Full stripe into an empty fabric, last ingress beat to first egress beat
[[goal]]
figure = "bench_stripe_latency_cycles"
max = 68

# Outline fixed at RTL freeze: 264.384 um x 248.400 um
[[goal]]
figure = "die_area_um2"
min = 65672.5
max = 65673.5
