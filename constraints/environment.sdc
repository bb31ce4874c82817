# Control pins and on-chip variation

# Drive the clock, reset and test pins from the neighbours' buffer; each interface file drives
# and loads its own pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk clk_reg rst_n rst_reg_n scan_en test_mode}]

# Derate cells and nets by 5% both ways
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM macros by 10%, because they have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
