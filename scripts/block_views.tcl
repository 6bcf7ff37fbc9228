# ============================================================================
# block_views.tcl : abstract and timing views of the whole block
# ============================================================================

# Run as: VIEW=abstract|slow|typical|fast DATABASE=FILE SPEF=FILE SDC_FILE=FILE
#         SLICE_VIEWS=DIR OUTPUT_DIR=DIR openroad -exit scripts/block_views.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set view         $::env(VIEW)
set output_dir   $::env(OUTPUT_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $::env(SLICE_VIEWS)/iseq_slice.lef

suppress_message STA 1212

# One corner a session, as for the slice's views
set process [dict get {abstract {} slow SS typical TT fast FF} $view]
if {$process ne ""} {
  foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x64.lib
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
write_abstract_lef -bloat_occupied_layers $output_dir/iseq_top.lef
puts "Abstract $output_dir/iseq_top.lef"
