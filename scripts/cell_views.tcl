# ============================================================================
# cell_views.tcl : physical views and the cells' timing views of one corner
# ============================================================================

# Technology, cell and SRAM LEF
proc read_physical_views {} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x64.lef
}

# Liberty of the cells and the SRAM at one process corner (SS, TT or FF),
# one corner a session, because with several loaded every view takes the
# slow corner's clock to output.
#
# Each clock gate of the kit gives its falling CLK to GCLK arc a when
# condition. Once case analysis holds ENA, the timer takes that arc alone
# and drops the unconditional one, rising edge included, so every register
# behind a gate loses its clock. With a work folder, the sequential views
# are therefore read from copies without the condition, as sign-off reads
# them; without one, as the kit gives them.
proc read_corner_libraries {process {work_dir ""}} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  if {$work_dir ne ""} {
    file mkdir $work_dir
  }
  foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz

    set sequential $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    if {$work_dir eq ""} {
      read_liberty $sequential
      continue
    }
    set channel [open $sequential]
    set text    [read $channel]
    close $channel
    if {[regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] == 0} {
      error "no clock gate condition in $sequential"
    }
    set copy    $work_dir/[file tail $sequential]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
  }
  read_liberty $lib_dir/fakeram_256x64.lib
}
