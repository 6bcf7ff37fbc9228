# ============================================================================
# slice_view_ratio.tcl : early and late output arrivals of the slice
# ============================================================================

# Run as: PROCESS=SS|TT|FF CLOCK_SLEW=PS DATABASE=FILE SPEF=FILE
#         openroad -exit scripts/slice_view_ratio.tcl

source [file dirname [info script]]/cell_views.tcl

# One corner a session, as the views are written
read_physical_views
suppress_message STA 1212
read_corner_libraries $::env(PROCESS)

read_db $::env(DATABASE)
read_sdc flow/iseq_top/slice_views.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_input_transition $::env(CLOCK_SLEW) [get_ports clk]

# Outputs against a zero budget, so that each slack is the arrival
set outputs [get_ports -filter "direction==output" *]
set_output_delay 0 -clock clk $outputs
puts "early"
report_checks -path_delay min -to $outputs -group_path_count 10000 -endpoint_path_count 1 -format end
puts "late"
report_checks -path_delay max -to $outputs -group_path_count 10000 -endpoint_path_count 1 -format end
