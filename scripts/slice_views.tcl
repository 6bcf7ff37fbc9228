# ============================================================================
# slice_views.tcl : slice abstract, timing views and synthesis stub
# ============================================================================

# Run as: VIEW=abstract|slow|typical|fast DATABASE=FILE SDC_FILE=FILE [SPEF=FILE] OUTPUT_DIR=DIR
#         openroad -exit scripts/slice_views.tcl

source [file dirname [info script]]/cell_views.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set view         $::env(VIEW)
set output_dir   $::env(OUTPUT_DIR)

read_physical_views
suppress_message STA 1212

set process [dict get {abstract {} slow SS typical TT fast FF} $view]
if {$process ne ""} {
  read_corner_libraries $process
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ============================================================================
# Timing view
# ============================================================================

# The routed slice is timed on its extracted parasitics with its clock tree
# propagated, so that every arc carries the slice's own insertion.
if {$process ne ""} {
  read_sdc $::env(SDC_FILE)
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set_propagated_clock [all_clocks]
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  }
  write_timing_model -library_name iseq_slice_$view -cell_name iseq_slice \
    $output_dir/iseq_slice_$view.lib
  puts "Timing view $output_dir/iseq_slice_$view.lib"
  exit
}

# ============================================================================
# Abstract
# ============================================================================

# Every layer up to M6 is obstructed over the whole slice, edges included,
# because the slice routes and draws its grid up to its boundary: the top's
# wires and supply vias in the edges left open by the core-sized
# obstruction shorted into the slice. On M6 only the supply straps stay
# open, each with the spacing to its side, so that the top's vias land on
# them without touching the obstruction.
set abstract $output_dir/iseq_slice.lef
write_abstract_lef -bloat_occupied_layers $abstract.bloated

set die     [$block getDieArea]
set spacing [expr {round(0.032 * $dbu)}]
set straps  {}
set strap_west [$die xMax]
set strap_east [$die xMin]
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        set strap_west [expr {min($strap_west, [$box xMin])}]
        set strap_east [expr {max($strap_east, [$box xMax])}]
      }
    }
  }
}
if {[llength $straps] == 0} {
  error "the slice has no M6 supply pins"
}
set straps [lsort -integer -index 0 $straps]
proc microns {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

set channel [open $abstract.bloated]
set text    [read $channel]
close $channel
set start [string first "\n  OBS" $text]
set pins  [string range $text 0 $start]
set obstructions [string range $text [expr {$start + 1}] end]
if {$start < 0 || ![regexp {LAYER M6 ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $obstructions whole x0 y0 x1 y1]} {
  error "no M6 obstruction in $abstract.bloated"
}
set full_rect [format "RECT  %s %s %s %s ;" [microns [$die xMin]] [microns [$die yMin]] \
  [microns [$die xMax]] [microns [$die yMax]]]
foreach layer {M1 M2 M3 M4 M5} {
  if {![regsub "(LAYER $layer ;\\s+)RECT\[^;\]*;" $obstructions "\\1$full_rect" obstructions]} {
    error "no $layer obstruction in $abstract.bloated"
  }
}
set x0 [microns [$die xMin]]
set x1 [microns [$die xMax]]
set y1 [microns [$die yMax]]

# The edges beside the straps' ends, and the gaps between straps, however
# thin, are obstructed.
set rects  [list \
  [format "     RECT  %s %s %s %s ;" $x0 [microns [$die yMin]] [microns $strap_west] $y1] \
  [format "     RECT  %s %s %s %s ;" [microns $strap_east] [microns [$die yMin]] $x1 $y1]]
set bottom [$die yMin]
foreach strap $straps {
  lassign $strap strap_bottom strap_top
  if {$strap_bottom > $bottom} {
    lappend rects [format "     RECT  %s %.3f %s %.3f ;" $x0 [expr {$bottom / double($dbu)}] \
      $x1 [expr {$strap_bottom / double($dbu)}]]
  }
  set bottom [expr {max($bottom, $strap_top)}]
}
if {$bottom < round($y1 * $dbu)} {
  lappend rects [format "     RECT  %s %.3f %s %s ;" $x0 [expr {$bottom / double($dbu)}] $x1 $y1]
}
set text $pins[string map [list $whole "LAYER M6 ;\n[join $rects \n]"] $obstructions]

set channel [open $abstract w]
puts -nonewline $channel $text
close $channel
file delete $abstract.bloated
puts "Abstract $abstract: [llength $straps] supply straps open on M6"

# ============================================================================
# Stub
# ============================================================================

# The top is synthesized against the slice's ports alone, so that the
# netlist carries no parameter of the slice's RTL.
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> base bit
  set direction [dict get {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]
  set msb [expr {$bit eq "" ? -1 : $bit}]
  if {[dict exists $ports $base]} {
    set msb [expr {max($msb, [lindex [dict get $ports $base] 1])}]
  }
  dict set ports $base [list $direction $msb]
}

set stub [open $output_dir/iseq_slice.v w]
puts $stub "// Port-only view of iseq_slice for synthesis of the top."
puts $stub "// Generated by scripts/slice_views.tcl from [file tail $::env(DATABASE)].\n"
puts $stub "module iseq_slice ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
  lassign $port direction msb
  if {$msb < 0} {
    puts $stub "  $direction $name;"
  } else {
    puts $stub "  $direction \[$msb:0\] $name;"
  }
}
puts $stub "endmodule"
close $stub
puts "Stub $output_dir/iseq_slice.v: [dict size $ports] ports"
