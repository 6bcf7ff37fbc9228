# ============================================================================
# slice_view_ratio.tcl : early and late output arrivals of the slice
# ============================================================================

# Run as: PROCESS=SS|TT|FF CLOCK_SLEW=PS DATABASE=FILE SPEF=FILE
#         openroad -exit scripts/slice_view_ratio.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set process      $::env(PROCESS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
suppress_message STA 1212

# One corner a session, as the views are written
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(DATABASE)
read_sdc flow/iseq_top/slice_views.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_input_transition $::env(CLOCK_SLEW) [get_ports clk]

# Outputs against a zero budget, so that each slack is the arrival
set outputs [get_ports -filter "direction==output" *]
set_output_delay 0 -clock clk $outputs
puts "early"
report_checks -path_delay min -to $outputs -group_path_count 10000 -endpoint_path_count 1 -format end
puts "late"
report_checks -path_delay max -to $outputs -group_path_count 10000 -endpoint_path_count 1 -format end
