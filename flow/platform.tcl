# ============================================================================
# platform.tcl : ASAP7 views, corners and parasitic estimates
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set vt_flavours  {L SL}
set macro_views  {fakeram_256x64}

# Physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour [concat $vt_flavours R] {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_views {
  read_lef $platform_dir/lef/$macro.lef
}

# Timing views
# The SRAM model has a typical view only, so each corner reads the same file
# and the constraints derate its delays more.
define_corners slow fast
suppress_message STA 1212
foreach {corner process} {slow SS fast FF} {
  foreach flavour $vt_flavours {
    set vt ${flavour}VT
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro $macro_views {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }

  # RVT drivers named by the constraints at the ports
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
}

# Cells kept out of repair
# The x1p and xp cells are the platform's congestion ban, DFFHQx4 has no scan
# twin, scan flops and clock gates enter only by script or instance, and RVT
# cells serve only as port drivers.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# Global routing adjustments of the cell layers
# Light adjustments routed the slice without overflow in under 5 minutes.
# The stock 0.25 on every layer still overflowed after 9, and 0.5 on M2 with
# 0.35 on M3 took 15 and left the worst setup slack 70 ps lower. The top
# takes the same, with its own for the layers over the slices.
set cell_layer_adjustments {
  M2 0.30
  M3 0.15
  M4 0.10
  M5 0.10
  M6 0.10
}

# Parasitic estimates, repair limits and routing layers, once tracks exist
# Without a fanout limit, repair buffers the scan enable's 2,100 loads as a
# chain of 45 buffers (1.1 ns), and the limit makes that a tree.
proc apply_platform_settings {} {
  global platform_dir dont_use_cells max_routing_layer max_fanout
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_max_fanout $max_fanout [current_design]
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
}

# Scan twin of a DFFHQNx<n>, on the flop's D, CLK and QN nets and with its
# name. SE and SI are left to the caller.
proc scan_twin {inst scan_master} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set nets  [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  return $scan_inst
}
