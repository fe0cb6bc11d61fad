# =============================================================================
# bargello_tile_eco.tcl  Tile settings of the ECO stage alone
# =============================================================================

# -----------------------------------------------------------------------------
# Slew on the routed extraction
# -----------------------------------------------------------------------------
# Hold repair can leave a port's input buffer as a hold cell in front of
# several flops. In tile-13, input912 (HB3xp67) drove four receiver slice
# flops at 326.9 ps on the routed extraction, over the 320 ps limit, so the
# ECO stage repairs slew and capacitance as the top's does.
set eco_repair_design   1
set eco_repair_margin   5
