# ============================================================================
# global_place.tcl : timing-driven global placement and scan chains
# ============================================================================

source [file dirname [file normalize [info script]]]/stage.tcl

open_stage 4_pdn.odb

# Synthesis buffers go, and timing-driven placement buffers again.
remove_buffers

place_globally

source $flow_dir/scan_stitch.tcl
write_global_place
