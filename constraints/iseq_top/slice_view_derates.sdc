# ============================================================================
# slice_view_derates.sdc : early derate of the slice views' output arcs
# ============================================================================

# A slice timing view has one table for each clock-to-output arc, and
# write_timing_model fills it from the late analysis, whose pin
# capacitances and slews are the larger. The early analysis of the same
# routed slice on the same parasitics reads less: over its 273 outputs the
# ratio of early to late arrival was 0.927 to 0.950 at SS, 0.940 to 0.958
# at TT and 0.943 to 0.959 at FF (slice S15, a slice-alone session a
# corner, clock slew 44, 33 and 25 ps). Flat timing takes the early
# figure, so in run T24 it read hold 8.2 ps worse than the views from
# u_slice4/bist_fail[5] into u_spine0.fail[11] at FF. The views' delay
# arcs therefore take, early, the common derate times the lowest ratio
# measured: 0.95 x 0.927 = 0.881. Setup is not touched, since the late
# analysis is the view's own. Flat timing has no slice cell and skips this.
#
# Read after derates.sdc by the sign-off modes, and by the ECO stage,
# whose hold repair is the top's last.
set slice_views [get_lib_cells -quiet */iseq_slice]
if {[llength $slice_views] > 0} {
    set_timing_derate -cell_delay -early 0.88 $slice_views
}
