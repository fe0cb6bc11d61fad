# Bargello-FAB tile: limits of the specification
kind = "block"
kit = "asap7"
cells = 40000                      # twice the tile's estimate of 20,000

[limits]
ir_drop_pct = 0.6                  # tile share of the 3% static drop; the top keeps 2.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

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

# Outline fixed at RTL freeze: 94.608 um x 117.720 um, 52% utilization
[[goal]]
figure = "die_area_um2"
min = 11137.0
max = 11137.5
