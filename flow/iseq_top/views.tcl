# ============================================================================
# views.tcl : slice abstract and timing views for the top
# ============================================================================

set views_dir [file dirname $::env(BUILD_DIR)]/iseq_slice_views

read_lef $views_dir/iseq_slice.lef
foreach corner {slow fast} {
  read_liberty -corner $corner $views_dir/iseq_slice_$corner.lib
}
