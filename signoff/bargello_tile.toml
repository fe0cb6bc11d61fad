# ============================================================================
# bargello_tile.toml  Sign-off configuration of the hardened tile
# ============================================================================
include = "signoff/bargello_tile.limits.toml"
design  = "designs/bargello_tile.json"

[files]
synth = "build/flow/bargello_tile/synth.v"
odb   = "build/flow/bargello_tile/final.odb"
gds   = "build/flow/bargello_tile/final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/bargello_tile/clock_driver.sdc", "constraints/bargello_tile/func.sdc"]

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
