# ============================================================================
# closure.tcl : clock tree, routing and finish settings of the slice
# ============================================================================

# Clock tree
# The platform estimates clock wires at 51 ohm/um, and M5 has 19, so the
# tree is built and timed with M5's values.
set clock_wire_layer     M5
set clock_root_buffer    BUFx12f_ASAP7_75t_L
set clock_buffers        {BUFx12f_ASAP7_75t_L}
set macro_clock_gate     ICGx5_ASAP7_75t_L

# Repair margins
# The flow's extracted setup slack came out 6 to 22 ps below the
# global-route figure after repair: 19 ps in run S7, 6 to 8 in S8, 7.5 in
# S11 and S16 (+16.0 against +8.5 ps) and 22 in S12, whose scan enable was
# left untimed. The setup margin covers the widest of these.
# Long nets extracted with a quarter more wire capacitance than global
# routing gave them, so a slew margin of 20% still left four pins over the
# limit by 4%.
set setup_margin         30.0
set hold_margin          15.0
set slew_margin          40
set cap_margin           40
set hold_buffer_limit    0.10

# Global routing
set routing_adjustments $cell_layer_adjustments

# Setup slack at global route below which detailed routing is not started
set route_setup_floor    -25.0

# Fill
# Each threshold flavour fills its own gaps, since the implants differ.
set fill_masters {}
foreach flavour {L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${master}_ASAP7_75t_$flavour
  }
}
