# ============================================================================
# bargello_fab.toml  Sign-off configuration of the top level
# ============================================================================
include = "signoff/bargello_fab.limits.toml"
design  = "designs/bargello_fab.json"
patience = 4

[files]
synth = "build/flow/bargello_fab/synth.v"
odb   = "build/flow/bargello_fab/final.odb"
gds   = "build/flow/bargello_fab/final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/bargello_fab/clock_driver.sdc", "constraints/bargello_fab/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bargello_fab/clock_driver.sdc", "constraints/bargello_fab/shift.sdc"]

# macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The routed tile's views, one corner a session from the tile's own flow.
# The placed top was built on the placed abstract of the same outline.
[[macro]]
name = "bargello_tile"
lef  = "build/flow/bargello_tile/bargello_tile.lef"
gds  = "build/flow/bargello_tile/final.gds"
lib  = { slow = "build/flow/bargello_tile/bargello_tile_slow.lib", typical = "build/flow/bargello_tile/bargello_tile_typical.lib", fast = "build/flow/bargello_tile/bargello_tile_fast.lib" }

# Bumps every 50 um for each rail, the rails half a pitch apart along x, each
# fed over a 16 um pad on the M9 strap beneath it. scripts/power_sources_fab.tcl
# prints these points from the power grid.
[power]
sources.VDD = [
  ["M9", 26.680, 19.000],
  ["M9", 26.680, 23.000],
  ["M9", 26.680, 27.000],
  ["M9", 26.680, 31.000],
  ["M9", 69.880, 19.000],
  ["M9", 69.880, 23.000],
  ["M9", 69.880, 27.000],
  ["M9", 69.880, 31.000],
  ["M9", 134.680, 19.000],
  ["M9", 134.680, 23.000],
  ["M9", 134.680, 27.000],
  ["M9", 134.680, 31.000],
  ["M9", 177.880, 19.000],
  ["M9", 177.880, 23.000],
  ["M9", 177.880, 27.000],
  ["M9", 177.880, 31.000],
  ["M9", 221.080, 19.000],
  ["M9", 221.080, 23.000],
  ["M9", 221.080, 27.000],
  ["M9", 221.080, 31.000],
  ["M9", 26.680, 69.000],
  ["M9", 26.680, 73.000],
  ["M9", 26.680, 77.000],
  ["M9", 26.680, 81.000],
  ["M9", 69.880, 69.000],
  ["M9", 69.880, 73.000],
  ["M9", 69.880, 77.000],
  ["M9", 69.880, 81.000],
  ["M9", 134.680, 69.000],
  ["M9", 134.680, 73.000],
  ["M9", 134.680, 77.000],
  ["M9", 134.680, 81.000],
  ["M9", 177.880, 69.000],
  ["M9", 177.880, 73.000],
  ["M9", 177.880, 77.000],
  ["M9", 177.880, 81.000],
  ["M9", 221.080, 69.000],
  ["M9", 221.080, 73.000],
  ["M9", 221.080, 77.000],
  ["M9", 221.080, 81.000],
  ["M9", 26.680, 119.000],
  ["M9", 26.680, 123.000],
  ["M9", 26.680, 127.000],
  ["M9", 26.680, 131.000],
  ["M9", 69.880, 119.000],
  ["M9", 69.880, 123.000],
  ["M9", 69.880, 127.000],
  ["M9", 69.880, 131.000],
  ["M9", 134.680, 119.000],
  ["M9", 134.680, 123.000],
  ["M9", 134.680, 127.000],
  ["M9", 134.680, 131.000],
  ["M9", 177.880, 119.000],
  ["M9", 177.880, 123.000],
  ["M9", 177.880, 127.000],
  ["M9", 177.880, 131.000],
  ["M9", 221.080, 119.000],
  ["M9", 221.080, 123.000],
  ["M9", 221.080, 127.000],
  ["M9", 221.080, 131.000],
  ["M9", 26.680, 169.000],
  ["M9", 26.680, 173.000],
  ["M9", 26.680, 177.000],
  ["M9", 26.680, 181.000],
  ["M9", 69.880, 169.000],
  ["M9", 69.880, 173.000],
  ["M9", 69.880, 177.000],
  ["M9", 69.880, 181.000],
  ["M9", 134.680, 169.000],
  ["M9", 134.680, 173.000],
  ["M9", 134.680, 177.000],
  ["M9", 134.680, 181.000],
  ["M9", 177.880, 169.000],
  ["M9", 177.880, 173.000],
  ["M9", 177.880, 177.000],
  ["M9", 177.880, 181.000],
  ["M9", 221.080, 169.000],
  ["M9", 221.080, 173.000],
  ["M9", 221.080, 177.000],
  ["M9", 221.080, 181.000],
  ["M9", 26.680, 219.000],
  ["M9", 26.680, 223.000],
  ["M9", 26.680, 227.000],
  ["M9", 26.680, 231.000],
  ["M9", 69.880, 219.000],
  ["M9", 69.880, 223.000],
  ["M9", 69.880, 227.000],
  ["M9", 69.880, 231.000],
  ["M9", 134.680, 219.000],
  ["M9", 134.680, 223.000],
  ["M9", 134.680, 227.000],
  ["M9", 134.680, 231.000],
  ["M9", 177.880, 219.000],
  ["M9", 177.880, 223.000],
  ["M9", 177.880, 227.000],
  ["M9", 177.880, 231.000],
  ["M9", 221.080, 219.000],
  ["M9", 221.080, 223.000],
  ["M9", 221.080, 227.000],
  ["M9", 221.080, 231.000],
]
sources.VSS = [
  ["M9", 46.280, 19.000],
  ["M9", 46.280, 23.000],
  ["M9", 46.280, 27.000],
  ["M9", 46.280, 31.000],
  ["M9", 89.480, 19.000],
  ["M9", 89.480, 23.000],
  ["M9", 89.480, 27.000],
  ["M9", 89.480, 31.000],
  ["M9", 154.280, 19.000],
  ["M9", 154.280, 23.000],
  ["M9", 154.280, 27.000],
  ["M9", 154.280, 31.000],
  ["M9", 197.480, 19.000],
  ["M9", 197.480, 23.000],
  ["M9", 197.480, 27.000],
  ["M9", 197.480, 31.000],
  ["M9", 240.680, 19.000],
  ["M9", 240.680, 23.000],
  ["M9", 240.680, 27.000],
  ["M9", 240.680, 31.000],
  ["M9", 46.280, 69.000],
  ["M9", 46.280, 73.000],
  ["M9", 46.280, 77.000],
  ["M9", 46.280, 81.000],
  ["M9", 89.480, 69.000],
  ["M9", 89.480, 73.000],
  ["M9", 89.480, 77.000],
  ["M9", 89.480, 81.000],
  ["M9", 154.280, 69.000],
  ["M9", 154.280, 73.000],
  ["M9", 154.280, 77.000],
  ["M9", 154.280, 81.000],
  ["M9", 197.480, 69.000],
  ["M9", 197.480, 73.000],
  ["M9", 197.480, 77.000],
  ["M9", 197.480, 81.000],
  ["M9", 240.680, 69.000],
  ["M9", 240.680, 73.000],
  ["M9", 240.680, 77.000],
  ["M9", 240.680, 81.000],
  ["M9", 46.280, 119.000],
  ["M9", 46.280, 123.000],
  ["M9", 46.280, 127.000],
  ["M9", 46.280, 131.000],
  ["M9", 89.480, 119.000],
  ["M9", 89.480, 123.000],
  ["M9", 89.480, 127.000],
  ["M9", 89.480, 131.000],
  ["M9", 154.280, 119.000],
  ["M9", 154.280, 123.000],
  ["M9", 154.280, 127.000],
  ["M9", 154.280, 131.000],
  ["M9", 197.480, 119.000],
  ["M9", 197.480, 123.000],
  ["M9", 197.480, 127.000],
  ["M9", 197.480, 131.000],
  ["M9", 240.680, 119.000],
  ["M9", 240.680, 123.000],
  ["M9", 240.680, 127.000],
  ["M9", 240.680, 131.000],
  ["M9", 46.280, 169.000],
  ["M9", 46.280, 173.000],
  ["M9", 46.280, 177.000],
  ["M9", 46.280, 181.000],
  ["M9", 89.480, 169.000],
  ["M9", 89.480, 173.000],
  ["M9", 89.480, 177.000],
  ["M9", 89.480, 181.000],
  ["M9", 154.280, 169.000],
  ["M9", 154.280, 173.000],
  ["M9", 154.280, 177.000],
  ["M9", 154.280, 181.000],
  ["M9", 197.480, 169.000],
  ["M9", 197.480, 173.000],
  ["M9", 197.480, 177.000],
  ["M9", 197.480, 181.000],
  ["M9", 240.680, 169.000],
  ["M9", 240.680, 173.000],
  ["M9", 240.680, 177.000],
  ["M9", 240.680, 181.000],
  ["M9", 46.280, 219.000],
  ["M9", 46.280, 223.000],
  ["M9", 46.280, 227.000],
  ["M9", 46.280, 231.000],
  ["M9", 89.480, 219.000],
  ["M9", 89.480, 223.000],
  ["M9", 89.480, 227.000],
  ["M9", 89.480, 231.000],
  ["M9", 154.280, 219.000],
  ["M9", 154.280, 223.000],
  ["M9", 154.280, 227.000],
  ["M9", 154.280, 231.000],
  ["M9", 197.480, 219.000],
  ["M9", 197.480, 223.000],
  ["M9", 197.480, 227.000],
  ["M9", 197.480, 231.000],
  ["M9", 240.680, 219.000],
  ["M9", 240.680, 223.000],
  ["M9", 240.680, 227.000],
  ["M9", 240.680, 231.000],
]

# scan and test
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the RTL ties scan_out low; the flow swaps every flop for a scan flop and stitches the chains after global placement"

# inputs that the top's logic never reads
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "TIMEOUT is the only writable register and holds bits [7:0]; the interface ignores bits [31:8] of every write"

# scan inputs in the functional mode
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile_*.scan_in"]
modes  = ["func"]
reason = "scan_in reaches only the SI pins of the tiles' scan flops, which scan_en = 0 deselects in the func mode; the shift mode times it against clk"

# reset
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "rst_n is asynchronous at the top and reaches only the spine's reset_sync, whose two stages are not scanned, so shift mode has the same path"
