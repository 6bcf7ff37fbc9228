# ============================================================================
# scan.tcl : swap the top's own flops for their scan twins
# ============================================================================

# As in the slice, each DFFHQNx<n> becomes an SDFHx<n> of the same flavour.
# A flop belongs to the shift group whose slices share its clock net, and
# its SE joins that group's scan enable. Flops on other clocks and
# synchronizers stay plain, and are listed.

source [file dirname [file dirname [file normalize [info script]]]]/stage.tcl

open_stage 2_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Shift groups
# ============================================================================

source $flow_dir/iseq_top/groups.tcl
set group_of_clock [shift_group_clocks]

# Each group's slices take its scan enable.
set enable_of_group [dict create]
foreach {row names} $slice_rows {
  set group 0
  foreach name $names {
    dict set enable_of_group $group [[[$block findInst $name] findITerm scan_enable] getNet]
    incr group
  }
}

# ============================================================================
# Swap
# ============================================================================

set swapped  [dict create 0 0 1 0 2 0 3 0]
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name  [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set plain [expr {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]}]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$plain || $excluded || $clock eq "NULL" || ![dict exists $group_of_clock [$clock getName]]} {
    lappend unscanned [list $name [$master getName] [expr {$clock eq "NULL" ? "-" : [$clock getName]}]]
    continue
  }
  set group [dict get $group_of_clock [$clock getName]]
  set scan_inst [scan_twin $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]]
  [$scan_inst findITerm SE] connect [dict get $enable_of_group $group]
  dict incr swapped $group
}

# ============================================================================
# Report
# ============================================================================

set total [tcl::mathop::+ {*}[dict values $swapped]]
puts "Scan flops: $total swapped"
dict for {group count} $swapped {
  puts [format "  group %d %5d  (%.1f%% of the top's scan flops)" $group $count \
    [expr {100.0 * $count / $total}]]
}

set report [open $build_dir/unscanned.rpt w]
puts $report [format "%-60s %-26s %s" register cell clock]
foreach entry [lsort -index 0 $unscanned] {
  puts $report [format "%-60s %-26s %s" {*}$entry]
}
close $report
puts "Unscanned registers and latches: [llength $unscanned], listed in $build_dir/unscanned.rpt"
report_design_area

write_db $build_dir/3_scan.odb
