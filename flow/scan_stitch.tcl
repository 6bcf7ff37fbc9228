# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

# The flops are cut into equal strips from west to east, one chain each.
# Each chain runs north through the west half of its strip and back south
# through the east half, so that it starts and ends near the spine edge.

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

set report [open $build_dir/scan_chains.rpt w]
puts $report [format "%-6s %-8s %-14s %s" chain flops in out]

set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set last  [expr {($chain + 1) * $total / $scan_chains}]
  set strip [lrange $flops $first [expr {$last - 1}]]
  set first $last

  # North through the west half, south through the east half
  set half  [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set order [concat $north $south]

  set in_port  [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $in_port connect $net
  }

  foreach entry $order {
    set net [chain_flop $net [lindex $entry 0]]
  }

  # The RTL ties each scan output low until now.
  set tie_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set driver [lindex [$tie_net getITerms] 0]
    if {[$driver isOutputSignal]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie_net
    }
  }

  puts $report [format "%-6d %-8d %-14s %s" $chain [llength $order] \
    [$in_port getName] [$out_port getName]]
  foreach entry $order {
    puts $report "       [[lindex $entry 0] getName]"
  }
}
close $report

puts "Scan chains: $scan_chains over $total flops, order in $build_dir/scan_chains.rpt"
