# ============================================================================
# global_place.tcl : timing-driven global placement and scan segments
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/stage.tcl

open_stage 4_pdn.odb

# The cells on whose outputs the constraints define the shift and capture
# clocks keep their place in the netlist through every later repair, and so
# do the nets into them, because a buffer inserted before a cell that may
# not be touched stops the resizer (RSZ-3006).
set clock_sources [get_cells {u_test_control.u_shift_clk*.u_cell u_test_control.u_capture_clk_buffer.u_cell}]
set_dont_touch $clock_sources
set_dont_touch [get_nets -of_objects [get_pins -of_objects $clock_sources -filter "direction == input"]]

# Synthesis buffers go, and timing-driven placement buffers again.
remove_buffers

place_globally

source $flow_dir/iseq_top/scan_stitch.tcl
write_global_place
