# ============================================================================
# core_ports.sdc : top-level port budgets in the functional modes
# ============================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# Load stream and strobe
# Their sources lie across the die, so half the core period is outside.
set_input_delay  {*}$core_clock -max 445.0 [get_ports {load_valid load_data cycle_start}]
set_input_delay  {*}$core_clock -min 0.0   [get_ports {load_valid load_data cycle_start}]
set_output_delay {*}$core_clock -max 445.0 [get_ports load_ready]
set_output_delay {*}$core_clock -min 0.0   [get_ports load_ready]

# Instruction buses
set_output_delay {*}$core_clock -max 355.0 [get_ports {inst*_data inst*_valid}]
set_output_delay {*}$core_clock -min 0.0   [get_ports {inst*_data inst*_valid}]

# APB4
set_input_delay  {*}$apb_clock -max 4500.0 [get_ports {psel pwrite paddr penable pwdata pstrb pprot}]
set_input_delay  {*}$apb_clock -min 0.0    [get_ports {psel pwrite paddr penable pwdata pstrb pprot}]
set_output_delay {*}$apb_clock -max 4500.0 [get_ports {prdata pready pslverr}]
set_output_delay {*}$apb_clock -min 0.0    [get_ports {prdata pready pslverr}]

# Scan input
# Group 0's first scan flops sample scan_in on the core clock here, and the
# pin sits beside the load stream, so it takes the same budget.
set_input_delay  {*}$core_clock -max 445.0 [get_ports scan_in]
set_input_delay  {*}$core_clock -min 0.0   [get_ports scan_in]
