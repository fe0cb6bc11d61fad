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

[[macro]]
name = "bargello_tile"
lef  = "build/flow/bargello_tile/bargello_tile.lef"
gds  = "build/flow/bargello_tile/final.gds"
lib  = { slow = "build/flow/bargello_tile/bargello_tile_slow.lib", typical = "build/flow/bargello_tile/bargello_tile_typical.lib", fast = "build/flow/bargello_tile/bargello_tile_fast.lib" }
