# ============================================================================
# slice_views.sdc : slice clock for its timing views
# ============================================================================

# No port driver is set, because write_timing_model would add its delay to
# every arc of the view. No derate is set either, since the top derates the
# view's arcs as it does its own cells.
create_clock -name clk -period 888.89 [get_ports clk]
