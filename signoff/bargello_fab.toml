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
# fed over a 16 um pad at four points on every M9 strap of its rail beneath
# the pad. scripts/power_sources_fab.tcl prints these points from the power
# grid.
[power]
sources.VDD = [
  ["M9", 21.280, 19.000],
  ["M9", 21.280, 23.000],
  ["M9", 21.280, 27.000],
  ["M9", 21.280, 31.000],
  ["M9", 26.680, 19.000],
  ["M9", 26.680, 23.000],
  ["M9", 26.680, 27.000],
  ["M9", 26.680, 31.000],
  ["M9", 32.080, 19.000],
  ["M9", 32.080, 23.000],
  ["M9", 32.080, 27.000],
  ["M9", 32.080, 31.000],
  ["M9", 69.880, 19.000],
  ["M9", 69.880, 23.000],
  ["M9", 69.880, 27.000],
  ["M9", 69.880, 31.000],
  ["M9", 75.280, 19.000],
  ["M9", 75.280, 23.000],
  ["M9", 75.280, 27.000],
  ["M9", 75.280, 31.000],
  ["M9", 80.680, 19.000],
  ["M9", 80.680, 23.000],
  ["M9", 80.680, 27.000],
  ["M9", 80.680, 31.000],
  ["M9", 118.480, 19.000],
  ["M9", 118.480, 23.000],
  ["M9", 118.480, 27.000],
  ["M9", 118.480, 31.000],
  ["M9", 123.880, 19.000],
  ["M9", 123.880, 23.000],
  ["M9", 123.880, 27.000],
  ["M9", 123.880, 31.000],
  ["M9", 129.280, 19.000],
  ["M9", 129.280, 23.000],
  ["M9", 129.280, 27.000],
  ["M9", 129.280, 31.000],
  ["M9", 167.080, 19.000],
  ["M9", 167.080, 23.000],
  ["M9", 167.080, 27.000],
  ["M9", 167.080, 31.000],
  ["M9", 172.480, 19.000],
  ["M9", 172.480, 23.000],
  ["M9", 172.480, 27.000],
  ["M9", 172.480, 31.000],
  ["M9", 177.880, 19.000],
  ["M9", 177.880, 23.000],
  ["M9", 177.880, 27.000],
  ["M9", 177.880, 31.000],
  ["M9", 221.080, 19.000],
  ["M9", 221.080, 23.000],
  ["M9", 221.080, 27.000],
  ["M9", 221.080, 31.000],
  ["M9", 226.480, 19.000],
  ["M9", 226.480, 23.000],
  ["M9", 226.480, 27.000],
  ["M9", 226.480, 31.000],
  ["M9", 231.880, 19.000],
  ["M9", 231.880, 23.000],
  ["M9", 231.880, 27.000],
  ["M9", 231.880, 31.000],
  ["M9", 21.280, 69.000],
  ["M9", 21.280, 73.000],
  ["M9", 21.280, 77.000],
  ["M9", 21.280, 81.000],
  ["M9", 26.680, 69.000],
  ["M9", 26.680, 73.000],
  ["M9", 26.680, 77.000],
  ["M9", 26.680, 81.000],
  ["M9", 32.080, 69.000],
  ["M9", 32.080, 73.000],
  ["M9", 32.080, 77.000],
  ["M9", 32.080, 81.000],
  ["M9", 69.880, 69.000],
  ["M9", 69.880, 73.000],
  ["M9", 69.880, 77.000],
  ["M9", 69.880, 81.000],
  ["M9", 75.280, 69.000],
  ["M9", 75.280, 73.000],
  ["M9", 75.280, 77.000],
  ["M9", 75.280, 81.000],
  ["M9", 80.680, 69.000],
  ["M9", 80.680, 73.000],
  ["M9", 80.680, 77.000],
  ["M9", 80.680, 81.000],
  ["M9", 118.480, 69.000],
  ["M9", 118.480, 73.000],
  ["M9", 118.480, 77.000],
  ["M9", 118.480, 81.000],
  ["M9", 123.880, 69.000],
  ["M9", 123.880, 73.000],
  ["M9", 123.880, 77.000],
  ["M9", 123.880, 81.000],
  ["M9", 129.280, 69.000],
  ["M9", 129.280, 73.000],
  ["M9", 129.280, 77.000],
  ["M9", 129.280, 81.000],
  ["M9", 167.080, 69.000],
  ["M9", 167.080, 73.000],
  ["M9", 167.080, 77.000],
  ["M9", 167.080, 81.000],
  ["M9", 172.480, 69.000],
  ["M9", 172.480, 73.000],
  ["M9", 172.480, 77.000],
  ["M9", 172.480, 81.000],
  ["M9", 177.880, 69.000],
  ["M9", 177.880, 73.000],
  ["M9", 177.880, 77.000],
  ["M9", 177.880, 81.000],
  ["M9", 221.080, 69.000],
  ["M9", 221.080, 73.000],
  ["M9", 221.080, 77.000],
  ["M9", 221.080, 81.000],
  ["M9", 226.480, 69.000],
  ["M9", 226.480, 73.000],
  ["M9", 226.480, 77.000],
  ["M9", 226.480, 81.000],
  ["M9", 231.880, 69.000],
  ["M9", 231.880, 73.000],
  ["M9", 231.880, 77.000],
  ["M9", 231.880, 81.000],
  ["M9", 21.280, 119.000],
  ["M9", 21.280, 123.000],
  ["M9", 21.280, 127.000],
  ["M9", 21.280, 131.000],
  ["M9", 26.680, 119.000],
  ["M9", 26.680, 123.000],
  ["M9", 26.680, 127.000],
  ["M9", 26.680, 131.000],
  ["M9", 32.080, 119.000],
  ["M9", 32.080, 123.000],
  ["M9", 32.080, 127.000],
  ["M9", 32.080, 131.000],
  ["M9", 69.880, 119.000],
  ["M9", 69.880, 123.000],
  ["M9", 69.880, 127.000],
  ["M9", 69.880, 131.000],
  ["M9", 75.280, 119.000],
  ["M9", 75.280, 123.000],
  ["M9", 75.280, 127.000],
  ["M9", 75.280, 131.000],
  ["M9", 80.680, 119.000],
  ["M9", 80.680, 123.000],
  ["M9", 80.680, 127.000],
  ["M9", 80.680, 131.000],
  ["M9", 118.480, 119.000],
  ["M9", 118.480, 123.000],
  ["M9", 118.480, 127.000],
  ["M9", 118.480, 131.000],
  ["M9", 123.880, 119.000],
  ["M9", 123.880, 123.000],
  ["M9", 123.880, 127.000],
  ["M9", 123.880, 131.000],
  ["M9", 129.280, 119.000],
  ["M9", 129.280, 123.000],
  ["M9", 129.280, 127.000],
  ["M9", 129.280, 131.000],
  ["M9", 167.080, 119.000],
  ["M9", 167.080, 123.000],
  ["M9", 167.080, 127.000],
  ["M9", 167.080, 131.000],
  ["M9", 172.480, 119.000],
  ["M9", 172.480, 123.000],
  ["M9", 172.480, 127.000],
  ["M9", 172.480, 131.000],
  ["M9", 177.880, 119.000],
  ["M9", 177.880, 123.000],
  ["M9", 177.880, 127.000],
  ["M9", 177.880, 131.000],
  ["M9", 221.080, 119.000],
  ["M9", 221.080, 123.000],
  ["M9", 221.080, 127.000],
  ["M9", 221.080, 131.000],
  ["M9", 226.480, 119.000],
  ["M9", 226.480, 123.000],
  ["M9", 226.480, 127.000],
  ["M9", 226.480, 131.000],
  ["M9", 231.880, 119.000],
  ["M9", 231.880, 123.000],
  ["M9", 231.880, 127.000],
  ["M9", 231.880, 131.000],
  ["M9", 21.280, 169.000],
  ["M9", 21.280, 173.000],
  ["M9", 21.280, 177.000],
  ["M9", 21.280, 181.000],
  ["M9", 26.680, 169.000],
  ["M9", 26.680, 173.000],
  ["M9", 26.680, 177.000],
  ["M9", 26.680, 181.000],
  ["M9", 32.080, 169.000],
  ["M9", 32.080, 173.000],
  ["M9", 32.080, 177.000],
  ["M9", 32.080, 181.000],
  ["M9", 69.880, 169.000],
  ["M9", 69.880, 173.000],
  ["M9", 69.880, 177.000],
  ["M9", 69.880, 181.000],
  ["M9", 75.280, 169.000],
  ["M9", 75.280, 173.000],
  ["M9", 75.280, 177.000],
  ["M9", 75.280, 181.000],
  ["M9", 80.680, 169.000],
  ["M9", 80.680, 173.000],
  ["M9", 80.680, 177.000],
  ["M9", 80.680, 181.000],
  ["M9", 118.480, 169.000],
  ["M9", 118.480, 173.000],
  ["M9", 118.480, 177.000],
  ["M9", 118.480, 181.000],
  ["M9", 123.880, 169.000],
  ["M9", 123.880, 173.000],
  ["M9", 123.880, 177.000],
  ["M9", 123.880, 181.000],
  ["M9", 129.280, 169.000],
  ["M9", 129.280, 173.000],
  ["M9", 129.280, 177.000],
  ["M9", 129.280, 181.000],
  ["M9", 167.080, 169.000],
  ["M9", 167.080, 173.000],
  ["M9", 167.080, 177.000],
  ["M9", 167.080, 181.000],
  ["M9", 172.480, 169.000],
  ["M9", 172.480, 173.000],
  ["M9", 172.480, 177.000],
  ["M9", 172.480, 181.000],
  ["M9", 177.880, 169.000],
  ["M9", 177.880, 173.000],
  ["M9", 177.880, 177.000],
  ["M9", 177.880, 181.000],
  ["M9", 221.080, 169.000],
  ["M9", 221.080, 173.000],
  ["M9", 221.080, 177.000],
  ["M9", 221.080, 181.000],
  ["M9", 226.480, 169.000],
  ["M9", 226.480, 173.000],
  ["M9", 226.480, 177.000],
  ["M9", 226.480, 181.000],
  ["M9", 231.880, 169.000],
  ["M9", 231.880, 173.000],
  ["M9", 231.880, 177.000],
  ["M9", 231.880, 181.000],
  ["M9", 21.280, 219.000],
  ["M9", 21.280, 223.000],
  ["M9", 21.280, 227.000],
  ["M9", 21.280, 231.000],
  ["M9", 26.680, 219.000],
  ["M9", 26.680, 223.000],
  ["M9", 26.680, 227.000],
  ["M9", 26.680, 231.000],
  ["M9", 32.080, 219.000],
  ["M9", 32.080, 223.000],
  ["M9", 32.080, 227.000],
  ["M9", 32.080, 231.000],
  ["M9", 69.880, 219.000],
  ["M9", 69.880, 223.000],
  ["M9", 69.880, 227.000],
  ["M9", 69.880, 231.000],
  ["M9", 75.280, 219.000],
  ["M9", 75.280, 223.000],
  ["M9", 75.280, 227.000],
  ["M9", 75.280, 231.000],
  ["M9", 80.680, 219.000],
  ["M9", 80.680, 223.000],
  ["M9", 80.680, 227.000],
  ["M9", 80.680, 231.000],
  ["M9", 118.480, 219.000],
  ["M9", 118.480, 223.000],
  ["M9", 118.480, 227.000],
  ["M9", 118.480, 231.000],
  ["M9", 123.880, 219.000],
  ["M9", 123.880, 223.000],
  ["M9", 123.880, 227.000],
  ["M9", 123.880, 231.000],
  ["M9", 129.280, 219.000],
  ["M9", 129.280, 223.000],
  ["M9", 129.280, 227.000],
  ["M9", 129.280, 231.000],
  ["M9", 167.080, 219.000],
  ["M9", 167.080, 223.000],
  ["M9", 167.080, 227.000],
  ["M9", 167.080, 231.000],
  ["M9", 172.480, 219.000],
  ["M9", 172.480, 223.000],
  ["M9", 172.480, 227.000],
  ["M9", 172.480, 231.000],
  ["M9", 177.880, 219.000],
  ["M9", 177.880, 223.000],
  ["M9", 177.880, 227.000],
  ["M9", 177.880, 231.000],
  ["M9", 221.080, 219.000],
  ["M9", 221.080, 223.000],
  ["M9", 221.080, 227.000],
  ["M9", 221.080, 231.000],
  ["M9", 226.480, 219.000],
  ["M9", 226.480, 223.000],
  ["M9", 226.480, 227.000],
  ["M9", 226.480, 231.000],
  ["M9", 231.880, 219.000],
  ["M9", 231.880, 223.000],
  ["M9", 231.880, 227.000],
  ["M9", 231.880, 231.000],
]
sources.VSS = [
  ["M9", 46.280, 19.000],
  ["M9", 46.280, 23.000],
  ["M9", 46.280, 27.000],
  ["M9", 46.280, 31.000],
  ["M9", 51.680, 19.000],
  ["M9", 51.680, 23.000],
  ["M9", 51.680, 27.000],
  ["M9", 51.680, 31.000],
  ["M9", 57.080, 19.000],
  ["M9", 57.080, 23.000],
  ["M9", 57.080, 27.000],
  ["M9", 57.080, 31.000],
  ["M9", 94.880, 19.000],
  ["M9", 94.880, 23.000],
  ["M9", 94.880, 27.000],
  ["M9", 94.880, 31.000],
  ["M9", 100.280, 19.000],
  ["M9", 100.280, 23.000],
  ["M9", 100.280, 27.000],
  ["M9", 100.280, 31.000],
  ["M9", 105.680, 19.000],
  ["M9", 105.680, 23.000],
  ["M9", 105.680, 27.000],
  ["M9", 105.680, 31.000],
  ["M9", 143.480, 19.000],
  ["M9", 143.480, 23.000],
  ["M9", 143.480, 27.000],
  ["M9", 143.480, 31.000],
  ["M9", 148.880, 19.000],
  ["M9", 148.880, 23.000],
  ["M9", 148.880, 27.000],
  ["M9", 148.880, 31.000],
  ["M9", 154.280, 19.000],
  ["M9", 154.280, 23.000],
  ["M9", 154.280, 27.000],
  ["M9", 154.280, 31.000],
  ["M9", 192.080, 19.000],
  ["M9", 192.080, 23.000],
  ["M9", 192.080, 27.000],
  ["M9", 192.080, 31.000],
  ["M9", 197.480, 19.000],
  ["M9", 197.480, 23.000],
  ["M9", 197.480, 27.000],
  ["M9", 197.480, 31.000],
  ["M9", 202.880, 19.000],
  ["M9", 202.880, 23.000],
  ["M9", 202.880, 27.000],
  ["M9", 202.880, 31.000],
  ["M9", 246.080, 19.000],
  ["M9", 246.080, 23.000],
  ["M9", 246.080, 27.000],
  ["M9", 246.080, 31.000],
  ["M9", 251.480, 19.000],
  ["M9", 251.480, 23.000],
  ["M9", 251.480, 27.000],
  ["M9", 251.480, 31.000],
  ["M9", 256.880, 19.000],
  ["M9", 256.880, 23.000],
  ["M9", 256.880, 27.000],
  ["M9", 256.880, 31.000],
  ["M9", 46.280, 69.000],
  ["M9", 46.280, 73.000],
  ["M9", 46.280, 77.000],
  ["M9", 46.280, 81.000],
  ["M9", 51.680, 69.000],
  ["M9", 51.680, 73.000],
  ["M9", 51.680, 77.000],
  ["M9", 51.680, 81.000],
  ["M9", 57.080, 69.000],
  ["M9", 57.080, 73.000],
  ["M9", 57.080, 77.000],
  ["M9", 57.080, 81.000],
  ["M9", 94.880, 69.000],
  ["M9", 94.880, 73.000],
  ["M9", 94.880, 77.000],
  ["M9", 94.880, 81.000],
  ["M9", 100.280, 69.000],
  ["M9", 100.280, 73.000],
  ["M9", 100.280, 77.000],
  ["M9", 100.280, 81.000],
  ["M9", 105.680, 69.000],
  ["M9", 105.680, 73.000],
  ["M9", 105.680, 77.000],
  ["M9", 105.680, 81.000],
  ["M9", 143.480, 69.000],
  ["M9", 143.480, 73.000],
  ["M9", 143.480, 77.000],
  ["M9", 143.480, 81.000],
  ["M9", 148.880, 69.000],
  ["M9", 148.880, 73.000],
  ["M9", 148.880, 77.000],
  ["M9", 148.880, 81.000],
  ["M9", 154.280, 69.000],
  ["M9", 154.280, 73.000],
  ["M9", 154.280, 77.000],
  ["M9", 154.280, 81.000],
  ["M9", 192.080, 69.000],
  ["M9", 192.080, 73.000],
  ["M9", 192.080, 77.000],
  ["M9", 192.080, 81.000],
  ["M9", 197.480, 69.000],
  ["M9", 197.480, 73.000],
  ["M9", 197.480, 77.000],
  ["M9", 197.480, 81.000],
  ["M9", 202.880, 69.000],
  ["M9", 202.880, 73.000],
  ["M9", 202.880, 77.000],
  ["M9", 202.880, 81.000],
  ["M9", 246.080, 69.000],
  ["M9", 246.080, 73.000],
  ["M9", 246.080, 77.000],
  ["M9", 246.080, 81.000],
  ["M9", 251.480, 69.000],
  ["M9", 251.480, 73.000],
  ["M9", 251.480, 77.000],
  ["M9", 251.480, 81.000],
  ["M9", 256.880, 69.000],
  ["M9", 256.880, 73.000],
  ["M9", 256.880, 77.000],
  ["M9", 256.880, 81.000],
  ["M9", 46.280, 119.000],
  ["M9", 46.280, 123.000],
  ["M9", 46.280, 127.000],
  ["M9", 46.280, 131.000],
  ["M9", 51.680, 119.000],
  ["M9", 51.680, 123.000],
  ["M9", 51.680, 127.000],
  ["M9", 51.680, 131.000],
  ["M9", 57.080, 119.000],
  ["M9", 57.080, 123.000],
  ["M9", 57.080, 127.000],
  ["M9", 57.080, 131.000],
  ["M9", 94.880, 119.000],
  ["M9", 94.880, 123.000],
  ["M9", 94.880, 127.000],
  ["M9", 94.880, 131.000],
  ["M9", 100.280, 119.000],
  ["M9", 100.280, 123.000],
  ["M9", 100.280, 127.000],
  ["M9", 100.280, 131.000],
  ["M9", 105.680, 119.000],
  ["M9", 105.680, 123.000],
  ["M9", 105.680, 127.000],
  ["M9", 105.680, 131.000],
  ["M9", 143.480, 119.000],
  ["M9", 143.480, 123.000],
  ["M9", 143.480, 127.000],
  ["M9", 143.480, 131.000],
  ["M9", 148.880, 119.000],
  ["M9", 148.880, 123.000],
  ["M9", 148.880, 127.000],
  ["M9", 148.880, 131.000],
  ["M9", 154.280, 119.000],
  ["M9", 154.280, 123.000],
  ["M9", 154.280, 127.000],
  ["M9", 154.280, 131.000],
  ["M9", 192.080, 119.000],
  ["M9", 192.080, 123.000],
  ["M9", 192.080, 127.000],
  ["M9", 192.080, 131.000],
  ["M9", 197.480, 119.000],
  ["M9", 197.480, 123.000],
  ["M9", 197.480, 127.000],
  ["M9", 197.480, 131.000],
  ["M9", 202.880, 119.000],
  ["M9", 202.880, 123.000],
  ["M9", 202.880, 127.000],
  ["M9", 202.880, 131.000],
  ["M9", 246.080, 119.000],
  ["M9", 246.080, 123.000],
  ["M9", 246.080, 127.000],
  ["M9", 246.080, 131.000],
  ["M9", 251.480, 119.000],
  ["M9", 251.480, 123.000],
  ["M9", 251.480, 127.000],
  ["M9", 251.480, 131.000],
  ["M9", 256.880, 119.000],
  ["M9", 256.880, 123.000],
  ["M9", 256.880, 127.000],
  ["M9", 256.880, 131.000],
  ["M9", 46.280, 169.000],
  ["M9", 46.280, 173.000],
  ["M9", 46.280, 177.000],
  ["M9", 46.280, 181.000],
  ["M9", 51.680, 169.000],
  ["M9", 51.680, 173.000],
  ["M9", 51.680, 177.000],
  ["M9", 51.680, 181.000],
  ["M9", 57.080, 169.000],
  ["M9", 57.080, 173.000],
  ["M9", 57.080, 177.000],
  ["M9", 57.080, 181.000],
  ["M9", 94.880, 169.000],
  ["M9", 94.880, 173.000],
  ["M9", 94.880, 177.000],
  ["M9", 94.880, 181.000],
  ["M9", 100.280, 169.000],
  ["M9", 100.280, 173.000],
  ["M9", 100.280, 177.000],
  ["M9", 100.280, 181.000],
  ["M9", 105.680, 169.000],
  ["M9", 105.680, 173.000],
  ["M9", 105.680, 177.000],
  ["M9", 105.680, 181.000],
  ["M9", 143.480, 169.000],
  ["M9", 143.480, 173.000],
  ["M9", 143.480, 177.000],
  ["M9", 143.480, 181.000],
  ["M9", 148.880, 169.000],
  ["M9", 148.880, 173.000],
  ["M9", 148.880, 177.000],
  ["M9", 148.880, 181.000],
  ["M9", 154.280, 169.000],
  ["M9", 154.280, 173.000],
  ["M9", 154.280, 177.000],
  ["M9", 154.280, 181.000],
  ["M9", 192.080, 169.000],
  ["M9", 192.080, 173.000],
  ["M9", 192.080, 177.000],
  ["M9", 192.080, 181.000],
  ["M9", 197.480, 169.000],
  ["M9", 197.480, 173.000],
  ["M9", 197.480, 177.000],
  ["M9", 197.480, 181.000],
  ["M9", 202.880, 169.000],
  ["M9", 202.880, 173.000],
  ["M9", 202.880, 177.000],
  ["M9", 202.880, 181.000],
  ["M9", 246.080, 169.000],
  ["M9", 246.080, 173.000],
  ["M9", 246.080, 177.000],
  ["M9", 246.080, 181.000],
  ["M9", 251.480, 169.000],
  ["M9", 251.480, 173.000],
  ["M9", 251.480, 177.000],
  ["M9", 251.480, 181.000],
  ["M9", 256.880, 169.000],
  ["M9", 256.880, 173.000],
  ["M9", 256.880, 177.000],
  ["M9", 256.880, 181.000],
  ["M9", 46.280, 219.000],
  ["M9", 46.280, 223.000],
  ["M9", 46.280, 227.000],
  ["M9", 46.280, 231.000],
  ["M9", 51.680, 219.000],
  ["M9", 51.680, 223.000],
  ["M9", 51.680, 227.000],
  ["M9", 51.680, 231.000],
  ["M9", 57.080, 219.000],
  ["M9", 57.080, 223.000],
  ["M9", 57.080, 227.000],
  ["M9", 57.080, 231.000],
  ["M9", 94.880, 219.000],
  ["M9", 94.880, 223.000],
  ["M9", 94.880, 227.000],
  ["M9", 94.880, 231.000],
  ["M9", 100.280, 219.000],
  ["M9", 100.280, 223.000],
  ["M9", 100.280, 227.000],
  ["M9", 100.280, 231.000],
  ["M9", 105.680, 219.000],
  ["M9", 105.680, 223.000],
  ["M9", 105.680, 227.000],
  ["M9", 105.680, 231.000],
  ["M9", 143.480, 219.000],
  ["M9", 143.480, 223.000],
  ["M9", 143.480, 227.000],
  ["M9", 143.480, 231.000],
  ["M9", 148.880, 219.000],
  ["M9", 148.880, 223.000],
  ["M9", 148.880, 227.000],
  ["M9", 148.880, 231.000],
  ["M9", 154.280, 219.000],
  ["M9", 154.280, 223.000],
  ["M9", 154.280, 227.000],
  ["M9", 154.280, 231.000],
  ["M9", 192.080, 219.000],
  ["M9", 192.080, 223.000],
  ["M9", 192.080, 227.000],
  ["M9", 192.080, 231.000],
  ["M9", 197.480, 219.000],
  ["M9", 197.480, 223.000],
  ["M9", 197.480, 227.000],
  ["M9", 197.480, 231.000],
  ["M9", 202.880, 219.000],
  ["M9", 202.880, 223.000],
  ["M9", 202.880, 227.000],
  ["M9", 202.880, 231.000],
  ["M9", 246.080, 219.000],
  ["M9", 246.080, 223.000],
  ["M9", 246.080, 227.000],
  ["M9", 246.080, 231.000],
  ["M9", 251.480, 219.000],
  ["M9", 251.480, 223.000],
  ["M9", 251.480, 227.000],
  ["M9", 251.480, 231.000],
  ["M9", 256.880, 219.000],
  ["M9", 256.880, 223.000],
  ["M9", 256.880, 227.000],
  ["M9", 256.880, 231.000],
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
reason = "rst_n is asynchronous at the top and reaches only the spine's reset_sync, whose four stages are not scanned, so shift mode has the same path"
