# ============================================================================
# bargello_tile.toml  Sign-off configuration of the hardened tile
# ============================================================================
include = "signoff/bargello_tile.limits.toml"
design  = "designs/bargello_tile.json"

[files]
synth = "build/flow/bargello_tile/synth.v"
odb   = "build/flow/bargello_tile/final.odb"
gds   = "build/flow/bargello_tile/final.gds"

# scan flops and chains come from the layout flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the floorplan stage swaps every flop for SDFH and the placement stage stitches four chains; the RTL ties scan_out low"

# inputs that the tile's logic never reads
[[allow]]
what   = "unread_input"
names  = ["cnt_count[2]", "cnt_count[5]"]
reason = "the reassembler keeps only count - 1, the last plane of a stripe of 1 to 4 cells, in two bits, so the top bit of each output's count is not read"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no asynchronous reset or clock mux to bypass in test, so the scan port test_mode has no load in it"

# tile port budgets, second version (constraints/bargello_tile/budget_second.sdc):
# the top's plus 50 ps on the outer edge, and by port group on the spine edge
[[timing.port]]
name    = ["*"]
modes   = ["func"]
input_ns  = [0.0, 0.31]
output_ns = [0.0, 0.18]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name    = ["ing*"]
modes   = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name    = ["egr*"]
modes   = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name    = ["link_in*"]
modes   = ["func"]
input_ns  = [0.0, 0.55]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name    = ["rx_start*"]
modes   = ["func"]
input_ns  = [0.0, 0.35]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name    = ["cnt_valid*", "cnt_count*"]
modes   = ["func"]
input_ns  = [0.0, 0.46]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name    = ["ready_early", "cfg_timeout*", "slot_start", "rst_n"]
modes   = ["func"]
input_ns  = [0.0, 0.50]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name    = ["scan_en", "test_mode", "scan_in*"]
modes   = ["func"]
input_ns  = [0.0, 0.65]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name    = ["req_*"]
modes   = ["func"]
output_ns = [0.0, 0.20]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name    = ["served_*"]
modes   = ["func"]
output_ns = [0.0, 0.33]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name    = ["cnt_pop*"]
modes   = ["func"]
output_ns = [0.0, 0.32]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name    = ["slot_release*"]
modes   = ["func"]
output_ns = [0.0, 0.35]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name    = ["scan_out*"]
modes   = ["func"]
output_ns = [0.0, 0.65]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name    = ["*"]
modes   = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# modes
[[mode]]
name = "func"
sdc  = ["constraints/bargello_tile/clock_driver.sdc", "constraints/bargello_tile/func.sdc", "constraints/bargello_tile/budget_second.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bargello_tile/clock_driver.sdc", "constraints/bargello_tile/shift.sdc"]

# macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# cycle-exact bench of the tile's ingress side, for coverage and mutants
[[extra_bench]]
top      = "tile_ingress_tb"
files    = ["tests/unit/tile/tile_ingress_tb.sv"]
plusargs = [
  "+test=random +seed=1",
  "+test=random +seed=2 +grant=30 +gap=0 +dests=2",
  "+test=random +seed=3 +grant=90 +gap=8 +dests=8",
  "+test=random +seed=4 +grant=15 +gap=1 +dests=1 +timeout=1",
  "+test=random +seed=5 +grant=50 +gap=2 +dests=4 +timeout=20",
  "+test=sweep",
  "+test=stale",
  "+test=stale +stall=3 +seed=7",
  "+test=relink",
  "+test=expire",
]

# egress side of the tile across resets in mid-stripe, for mutants
[[extra_bench]]
top      = "tile_egress_reset_tb"
files    = ["tests/unit/tile/tile_egress_reset_tb.sv"]
plusargs = [
  "+seed=1",
  "+seed=2 +first=1 +last=31 +lengths=2 +between=1",
]
