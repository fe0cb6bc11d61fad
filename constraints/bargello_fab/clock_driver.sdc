# =============================================================================
# clock_driver.sdc  Driver of the top's clock port
# =============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
