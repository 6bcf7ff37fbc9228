# ============================================================================
# clock.sdc : slice clock, uncertainty and derates
# ============================================================================

# Group clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  10.0                   [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM model has only a typical view, so its delays carry twice the
# derate of the characterized cells at the slow and fast corners.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]
