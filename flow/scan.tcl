# ============================================================================
# scan.tcl : swap every flop for its scan twin
# ============================================================================

# OpenROAD's scan_replace fails on ASAP7, so each DFFHQNx<n> becomes an
# SDFHx<n> of the same flavour here. D, CLK and QN keep their nets, SE joins
# the scan enable port and SI stays open until the chains are stitched.

source [file dirname [file normalize [info script]]]/stage.tcl

open_stage 2_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $scan_enable_port]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set scan_inst [scan_twin $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]]
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

puts "Scan flops: $swapped swapped"

# Report
set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
puts "Plain flops left: $left"
report_design_area

write_db $build_dir/3_scan.odb
