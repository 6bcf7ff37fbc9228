# ============================================================================
# pdn.tcl : top power grid from the bump straps to the slices
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/stage.tcl

open_stage 3_scan.odb

# Supply connections
connect_supplies

# ============================================================================
# Core grid
# ============================================================================

# The bumps of both rails land on M9 at a 50 um checkerboard whose phase
# differs between copies of the block. M8 and M9 therefore carry a VDD and a
# VSS strap every 5.4 um, so that any 16 um bump pad covers straps of its
# rail, and at 1.6 um they fill 59% of both layers. The M7 straps meet the
# slices' M6 pins at every crossing and the rails of the top's own rows
# through a stack.
#
# An M7 strap across a slice's side edge puts the stack's M3 to M6 pads of
# the channel rows inside the slice, where they shorted into its own wires.
# The M7 offset is therefore the one, within one strap pitch, whose straps
# of either rail stand furthest from every slice edge. The slice columns
# repeat at 87.264 um, not a multiple of the 2.7 um between straps, so that
# distance is at most half of what a strap leaves of the smallest gap
# between edge phases.
set m7_width   0.544
set m7_pitch   5.40
set m7_step    [expr {$m7_pitch / 2.0}]
set m7_clear   0.040
set dbu        [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core_west  [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set slice_edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    lappend slice_edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
}
proc strap_clearance {offset} {
  global m7_width m7_step core_west slice_edges
  set clearance Inf
  foreach edge $slice_edges {
    # Phase of the edge from the west side of the strap pattern
    set phase [expr {fmod($edge - ($core_west + $offset - $m7_width / 2.0), $m7_step)}]
    if {$phase < 0} {
      set phase [expr {$phase + $m7_step}]
    }
    set clearance [expr {min($clearance, $phase < $m7_width ? 0.0 : \
      min($phase - $m7_width, $m7_step - $phase))}]
  }
  return $clearance
}
set m7_offset ""
set best_clearance -1
for {set step 0} {$step < round($m7_step * 500)} {incr step} {
  set offset [expr {0.500 + $step * 0.002}]
  set clearance [strap_clearance $offset]
  if {$clearance > $best_clearance + 1e-9} {
    set m7_offset      $offset
    set best_clearance $clearance
  }
}
if {$best_clearance < $m7_clear} {
  error [format "no M7 offset keeps the straps %.3f um from the slice edges (best %.3f um)" \
    $m7_clear $best_clearance]
}
puts [format "M7 strap offset %.3f um, %.3f um from the nearest slice edge" $m7_offset $best_clearance]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M7 -width $m7_width -spacing [expr {$m7_step - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe  -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 5.40 -offset 1.000
add_pdn_stripe  -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch 5.40 -offset 1.000
add_pdn_connect -grid core -layers {M1 M2}
# The rows' supply stacks from M2 to M7 took pdngen's default V6 arrays,
# whose cuts stand 34 nm apart where the deck wants 45 nm: T12 showed
# 37,904 such markers. They are spread to a 78 nm pitch, as at the slices.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}

# The deck wants 0.114 um between M8-M9 cuts, which pdngen's default
# arrays do not keep.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Slice grid
# ============================================================================

# pdngen's M6-M7 cuts stand 34 nm apart and the deck wants 45, so the
# arrays are spread to a 78 nm pitch.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_master
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen

# ============================================================================
# Checks
# ============================================================================

# Standard cells are not placed yet, so only the grid, the slices and the
# taps are held here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

report_unconnected_supplies

write_db $build_dir/4_pdn.odb
