# ============================================================================
# pdn.tcl : slice power grid with M6 supply pins
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/stage.tcl

open_stage 3_scan.odb

# Supply connections
connect_supplies

# ============================================================================
# Core grid
# ============================================================================

# The slice keeps only 0.3% of static drop, and most of it lies in the via
# stacks from the M2 rails up to M5, so the M5 straps stand at a third of the
# platform's pitch and the M6 straps at half. The M6 straps are the slice's
# supply pins, which the top joins on M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 1.80 -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.70 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# SRAM grid
# ============================================================================

# M5 straps cross each SRAM's M4 supply pins, clear of its edges, and meet
# the core's M6 straps above it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe  -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.80 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ============================================================================
# Checks
# ============================================================================

# Standard cells are not placed yet, so only the grid, the SRAMs and the taps
# are held here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

report_unconnected_supplies

write_db $build_dir/4_pdn.odb
