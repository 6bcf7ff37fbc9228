# ============================================================================
# place.tcl : port buffers, repair and legal placement
# ============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/$::env(DESIGN)/settings.tcl

read_db $build_dir/5_global_place.odb
read_sdc $::env(SDC_FILE)
apply_platform_settings

# Electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement -verbose

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# ============================================================================
# Report
# ============================================================================

estimate_parasitics -placement
report_checks -path_delay max -corner slow -fields {slew cap input_pins fanout} -digits 1 \
  -group_path_count 5
report_checks -path_delay min -corner fast -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set cells 0
set flavours [dict create L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts "Cells $cells, LVT [dict get $flavours L], SLVT [dict get $flavours SL]\
  ([format %.1f [expr {100.0 * [dict get $flavours SL] / $cells}]]%)"

write_db $build_dir/6_place.odb
write_def $build_dir/6_place.def
