# ============================================================================
# views.tcl : slice abstract and timing views for the top
# ============================================================================

set views_dir [file dirname $::env(BUILD_DIR)]/iseq_slice_views

# Stages up to placement time the slices on views of the placed slice, and
# the clock tree and later stages on views of the routed slice.
if {![info exists slice_timing_views]} {
  set slice_timing_views $views_dir
}

read_lef $views_dir/iseq_slice.lef
foreach corner {slow fast} {
  read_liberty -corner $corner $slice_timing_views/iseq_slice_$corner.lib
}
