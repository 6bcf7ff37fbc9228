# ============================================================================
# place.tcl : port buffers, repair and legal placement
# ============================================================================

source [file dirname [file normalize [info script]]]/stage.tcl

open_stage 5_global_place.odb

# Electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement -verbose

# Setup repair at the slow corner, and the report
finish_placement
