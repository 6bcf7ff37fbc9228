# ============================================================================
# handoff_arcs.tcl : named boundary arcs of a netlist or its model
# ============================================================================

# Run as: SIDE=netlist|model CORNER=slow|typical|fast DESIGN=NAME SDC_FILE=FILE
#         ARCS=FILE OUTPUT=FILE WORK_DIR=DIR MACRO_LIBRARIES=FILES
#         [NETLIST=FILE SPEF=FILE | MODEL=FILE WRAPPER=FILE] sta -exit scripts/handoff_arcs.tcl

source [file dirname [info script]]/cell_views.tcl

suppress_msg 1212
read_corner_libraries [dict get {slow SS typical TT fast FF} $::env(CORNER)] $::env(WORK_DIR)
foreach library $::env(MACRO_LIBRARIES) {
  read_liberty $library
}

if {$::env(SIDE) eq "netlist"} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  read_spef $::env(SPEF)
  report_parasitic_annotation -report_unannotated

  # Inputs that reach nothing carry no parasitics
  foreach port [get_ports -filter "direction == input" *] {
    set net [get_nets -quiet [get_full_name $port]]
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      puts "unloaded [get_full_name $port]"
    }
  }
  # Nor do cell outputs that drive nothing: the tree builder's clones of a
  # group's clock gate can be left with no sink (two in run T32), and
  # their nets have no wire to extract
  foreach pin [get_pins -quiet -of_objects [get_cells *] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]] &&
                       ![llength [get_ports -quiet -of_objects $net]])} {
      puts "unloaded [get_full_name $pin]"
    }
  }
} else {
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design handoff_model
}

# The model's own constraints, with a zero delay at each named port
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set channel [open $::env(ARCS)]
set arcs    [split [string trim [read $channel]] \n]
close $channel
foreach arc $arcs {
  lassign $arc kind port clock
  if {$kind eq "output"} {
    set_output_delay 0.0 -clock $clock [get_ports $port]
  } else {
    set_input_delay 0.0 -clock $clock [get_ports $port]
  }
}

# ============================================================================
# Arcs
# ============================================================================

# Each value is the one its model arc gives: the latest arrival at an
# output, the setup time as arrival less required plus one period, and
# the hold time as required less arrival, for each edge at the port.
set output [open $::env(OUTPUT) w]
foreach arc $arcs {
  lassign $arc kind port clock
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    if {$kind eq "output"} {
      set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max]
    } else {
      set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
        -path_delay [dict get {setup max hold min} $kind] -group_path_count 1000]
    }
    set values {}
    foreach end $ends {
      set arrival  [sta::time_sta_ui [$end data_arrival_time]]
      set required [sta::time_sta_ui [$end data_required_time]]
      switch $kind {
        output  { lappend values $arrival }
        setup   { lappend values [expr {$arrival - $required + $period}] }
        hold    { lappend values [expr {$required - $arrival}] }
      }
    }
    if {[llength $values]} {
      puts $output [join [list $kind $port $clock $edge [format %.4f [tcl::mathfunc::max {*}$values]]] \t]
    }
  }
}
close $output
