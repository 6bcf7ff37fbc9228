# ============================================================================
# boundary.sdc : top-level port drivers and loads
# ============================================================================

# Clock drivers
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [get_ports {clk pclk test_clk}]

# Input drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n presetn psel pwrite paddr penable pwdata pstrb pprot}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {load_valid load_data cycle_start}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {test_mode scan_enable mbist_mode scan_in}]

# Output loads
set_load 5.0 [get_ports {prdata pready pslverr load_ready}]
set_load 5.0 [get_ports {inst*_data inst*_valid}]
set_load 5.0 [get_ports {scan_out shift_phase}]
