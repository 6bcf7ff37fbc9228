# ============================================================================
# ports.sdc : slice port drivers, loads and delays
# ============================================================================

# Port groups
set strobe_inputs  [get_ports {rst cycle_start cfg_* load_*}]
set bist_inputs    [get_ports {bist_mode bist_en bist_we bist_addr bist_background bist_invert bist_compare bist_clear}]
set test_inputs    [get_ports {test_mode scan_enable scan_in}]
set stream_outputs [get_ports {inst_data inst_valid stat_*}]
set bist_outputs   [get_ports bist_fail]
set test_outputs   [get_ports scan_out]

# Drivers and loads
# The top drives these pins from its own LVT clock buffers, registers and
# repeaters, so the drivers are the LVT twins of the top's port drivers.
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L  -pin Y [concat $strobe_inputs $bist_inputs $test_inputs]
set_load 5.0 [concat $stream_outputs $bist_outputs $test_outputs]

# The slice keeps 45% of the period from a pin to its register and from its
# register to a pin, counted from the mean clock arrival. The top's side of
# each path takes the other 55%.
source /opt/signoff/sdc.tcl
set outside        [at_mean_arrival clk]
set outside_budget [expr {0.55 * $clk_period}]

# Strobe, configuration and load writes
set_input_delay {*}$outside -max $outside_budget $strobe_inputs
set_input_delay {*}$outside -min 0.0             $strobe_inputs

# Memory BIST
set_input_delay  {*}$outside -max $outside_budget $bist_inputs
set_input_delay  {*}$outside -min 0.0             $bist_inputs
set_output_delay {*}$outside -max $outside_budget $bist_outputs
set_output_delay {*}$outside -min 0.0             $bist_outputs

# Instruction bus and status
set_output_delay {*}$outside -max $outside_budget $stream_outputs
set_output_delay {*}$outside -min 0.0             $stream_outputs

# Test
set_input_delay  {*}$outside -max $outside_budget $test_inputs
set_input_delay  {*}$outside -min 0.0             $test_inputs
set_output_delay {*}$outside -max $outside_budget $test_outputs
set_output_delay {*}$outside -min 0.0             $test_outputs
