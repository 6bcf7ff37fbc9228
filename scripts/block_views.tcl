# ============================================================================
# block_views.tcl : abstract and timing views of the whole block
# ============================================================================

# Run as: VIEW=abstract|slow|typical|fast DATABASE=FILE SPEF=FILE SDC_FILE=FILE
#         SLICE_VIEWS=DIR OUTPUT_DIR=DIR WORK_DIR=DIR openroad -exit scripts/block_views.tcl

source [file dirname [info script]]/cell_views.tcl

set view         $::env(VIEW)
set output_dir   $::env(OUTPUT_DIR)

read_physical_views
read_lef $::env(SLICE_VIEWS)/iseq_slice.lef

suppress_message STA 1212

# One corner a session, because with several loaded every view takes the
# slow corner's clock to output
set process [dict get {abstract {} slow SS typical TT fast FF} $view]
if {$process ne ""} {
  read_corner_libraries $process $::env(WORK_DIR)/$view
  read_liberty $::env(SLICE_VIEWS)/iseq_slice_$view.lib
}

read_db $::env(DATABASE)

if {$process ne ""} {
  read_sdc $::env(SDC_FILE)
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name iseq_top_$view -cell_name iseq_top $output_dir/iseq_top_$view.lib
  puts "Timing view $output_dir/iseq_top_$view.lib"
  exit
}

# The supply pins are the M9 straps, and every other layer is obstructed.
# The bloated obstructions stop at the core's east side, so each metal's is
# widened to the whole block: a router above must not take the strip
# between core and boundary, where the block's own shapes may lie.
set abstract $output_dir/iseq_top.lef
write_abstract_lef -bloat_occupied_layers $abstract.bloated
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set full_rect [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
  [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] \
  [expr {[$die yMax] / double($dbu)}]]
set channel [open $abstract.bloated]
set text    [read $channel]
close $channel
set start [string first "\n  OBS" $text]
if {$start < 0} {
  error "no obstruction in $abstract.bloated"
}
set obstructions [string range $text $start end]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![regsub "(LAYER $layer ;\\s+)RECT\[^;\]*;" $obstructions "\\1$full_rect" obstructions]} {
    error "no $layer obstruction in $abstract.bloated"
  }
}
set channel [open $abstract w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$obstructions
close $channel
file delete $abstract.bloated
puts "Abstract $abstract"
