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
# Extracted setup slack came out 19 ps below the global-route estimate in
# run S7 and 6 to 8 ps below it in run S8.
# Long nets extracted with a quarter more wire capacitance than global
# routing gave them, so a slew margin of 20% still left four pins over the
# limit by 4%.
set setup_margin         30.0
set hold_margin          15.0
set slew_margin          40
set cap_margin           40
set hold_buffer_limit    0.10

# Global routing
# Light adjustments routed the slice without overflow in under 5 minutes.
# The stock 0.25 on every layer still overflowed after 9, and 0.5 on M2 with
# 0.35 on M3 took 15 and left the worst setup slack 70 ps lower.
set routing_adjustments {
  M2 0.30
  M3 0.15
  M4 0.10
  M5 0.10
  M6 0.10
}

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
