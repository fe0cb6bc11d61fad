# =============================================================================
# clock_driver.sdc  Driver of the tile's clock port
# =============================================================================
# Kept apart from the mode files, because timing views of the tile are
# written without it.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
