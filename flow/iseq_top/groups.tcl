# ============================================================================
# groups.tcl : shift group of each top-level clock net
# ============================================================================

# Slices g and g+4 form group g, and a flop on their clock net belongs to
# it. The APB clock multiplexer's output joins its group as well. Clock nets
# carry no buffer before the clock tree, so each group has one net.
proc shift_group_clocks {} {
  global slice_rows apb_clock_mux apb_clock_group
  set block [ord::get_db_block]
  set groups [dict create]
  foreach {row names} $slice_rows {
    set group 0
    foreach name $names {
      set net [[[$block findInst $name] findITerm clk] getNet]
      if {[dict exists $groups [$net getName]] && [dict get $groups [$net getName]] != $group} {
        error "$name shares its clock with another group"
      }
      dict set groups [$net getName] $group
      incr group
    }
  }
  set apb_clock [[[$block findInst $apb_clock_mux] findITerm Y] getNet]
  dict set groups [$apb_clock getName] $apb_clock_group
  return $groups
}
