# ============================================================================
# eco_hold_bound.tcl : setup and hold of one endpoint as the ECO sees them
# ============================================================================

# Run as: DESIGN=iseq_top BUILD_DIR=DIR SDC_FILE=FILE DATABASE=NAME SPEF=NAME
#         PIN=PIN openroad -exit scripts/eco_hold_bound.tcl
#
# Opens a routed top with the ECO stage's constraints and parasitics and
# reports the endpoint's paths: setup at SS and hold at FF for every clock
# that reaches it. The ECO's hold repair may not take setup below the
# closure's setup margin, which the report gives beside them.

set closure_stage 1
source [file dirname [file dirname [file normalize [info script]]]]/flow/stage.tcl

read_db $build_dir/$::env(DATABASE)
apply_platform_settings
set_wire_rc -clock -layer $clock_wire_layer
foreach corner [sta::scenes] {
  read_spef -corner $corner $build_dir/$::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname $::env(SDC_FILE)]/flow_eco.sdc

set pins [get_pins $::env(PIN)]
if {[llength $pins] != 1} {
  puts "FAIL eco_hold_bound: no pin $::env(PIN)"
  exit 1
}
puts "Setup margin of the ECO's hold repair: $setup_margin ps"
report_checks -path_delay max -to $pins -corner slow -group_path_count 8 -format end -digits 1
report_checks -path_delay min -to $pins -corner fast -group_path_count 8 -format end -digits 1
report_checks -path_delay max -to $pins -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -to $pins -corner fast -format full_clock_expanded -digits 1
puts "DONE eco_hold_bound"
