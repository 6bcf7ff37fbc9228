# ============================================================================
# flow_eco.sdc : input budgets and view derates that the top's ECO adds
# ============================================================================

# Read after flow.sdc, with the clock trees built.
#
# In the test modes the tester times the data inputs on the clock of the
# group whose registers meet them (test_ports.sdc). The functional budgets
# name none of those clocks, so repair never saw T13's hold misses from psel
# into the APB registers (-29.1 ps at SS in capture, -22.0 ps in shift).
# Those budgets join here, on each group's shift clock and on the capture
# clock, with the hold budget of the tester and no margin: run T14 asked
# 25 ps more of every input and took 149 hold cells. Their setup budgets
# are the tester's.

source /opt/signoff/sdc.tcl
set tester_delay 2000.0

# The reference of these budgets is the register nearest the mean that
# flat timing takes, over the slices' registers as well as the top's. The
# views leave the slices out of their mean. In run T24 the slices of groups
# 0 and 2 stood up to 12 ps early at FF against their group's registers,
# and flat timing read hold from paddr into u_apb_bridge.held_address[0]
# at FF in shift 12.7 ps worse than the views, on which this repair had
# left it at its margin. The tree stage now balances the slices at FF as
# well (cts.tcl), and what it leaves is taken in here. Each slice counts
# as its registers, at its clock pin's late arrival plus its measured
# insertion, and the late arrival stands for the midway one of sign-off's
# reference, as in the tree stage. On T24's routed database the mean so
# taken for shift_clk0 was 487.3 ps at FF against the top's own 500.3.
source $::flow_dir/iseq_top/clock_reports.tcl

proc slice_register_count {corner} {
    global slice_timing_views
    set channel [open $slice_timing_views/iseq_slice_$corner.insertion]
    set text [read $channel]
    close $channel
    if {![regexp -line {^insertion \S+ registers (\d+) } $text -> count]} {
        error "no register count in $slice_timing_views/iseq_slice_$corner.insertion"
    }
    return $count
}

# Each clock's reference is measured once: capture_clk serves all three
# input groups.
proc at_flat_mean_arrival {clock} {
    global slice_rows slice_insertion
    if {[info exists ::flat_reference_cache($clock)]} {
        return $::flat_reference_cache($clock)
    }
    sta::find_timing_cmd 1
    set top [clock_registers $clock]
    set slices {}
    foreach {row names} $slice_rows {
        foreach name $names {
            lappend slices [sta::find_pin $name/clk]
        }
    }
    set corners {slow fast}
    foreach corner $corners {
        lassign [arrival_spread $top $clock $corner] count top_mean
        if {$count == 0} {
            error "$clock reaches no register of the top at $corner"
        }
        set registers [slice_register_count $corner]
        set sum   [expr {$top_mean * $count}]
        set total $count
        # A shift clock reaches only its own group's slices
        set reached 0
        foreach pin $slices {
            set arrival [clock_arrival $pin $clock $corner]
            if {$arrival ne ""} {
                set sum [expr {$sum + ($arrival + [dict get $slice_insertion $corner]) * $registers}]
                incr total $registers
                incr reached
            }
        }
        if {$reached == 0} {
            error "$clock reaches no slice at $corner"
        }
        set flat_mean($corner) [expr {$sum / $total}]
        set own_mean($corner)  $top_mean
    }
    # As sign-off's reference, the register whose arrival is nearest the
    # mean at its worst corner
    set best ""
    foreach pin $top {
        set offset 0.0
        foreach corner $corners {
            set arrival [clock_arrival $pin $clock $corner]
            if {$arrival eq ""} {
                set offset Inf
                break
            }
            set offset [expr {max($offset, abs($arrival - $flat_mean($corner)))}]
        }
        if {$best eq "" || $offset < [lindex $best 0]} {
            set best [list $offset $pin]
        }
    }
    lassign $best offset pin
    if {$offset == Inf} {
        error "$clock reaches no register of the top at every corner"
    }
    puts [format "Flat reference of %s, %d slices: %s, %.1f ps from the flat mean at worst; flat mean %s; the top's own %s" \
        $clock $reached [get_full_name $pin] $offset \
        [join [lmap corner $corners {format "%s %.1f" $corner $flat_mean($corner)}] ", "] \
        [join [lmap corner $corners {format "%s %.1f" $corner $own_mean($corner)}] ", "]]
    set ::flat_reference_offset($clock) $offset
    set ::flat_reference_cache($clock) [list -clock $clock -reference_pin $pin]
    return $::flat_reference_cache($clock)
}

# Hold must meet both references, the flat mean's and sign-off's on the
# views. In run T25, repaired to the flat one alone, sign-off missed hold
# by 0.07 ps at FF in shift from load_valid, since for shift_clk3 the top's
# own mean lay 7.5 ps before the flat mean. The hold budget on the flat
# reference comes earlier by that register's distance from the flat mean.
foreach {group inputs} {
    0 {psel pwrite paddr penable pwdata pstrb pprot scan_in}
    1 {cycle_start}
    3 {load_valid load_data}
} {
    foreach clock [list shift_clk$group capture_clk] {
        set flat_reference [at_flat_mean_arrival $clock]
        set early [expr {-$::flat_reference_offset($clock)}]
        set_input_delay {*}$flat_reference -max $tester_delay -add_delay [get_ports $inputs]
        set_input_delay {*}$flat_reference -min $early        -add_delay [get_ports $inputs]
        set own_reference [at_mean_arrival $clock]
        if {$own_reference ne $flat_reference} {
            set_input_delay {*}$own_reference -min 0.0 -add_delay [get_ports $inputs]
        }
    }
}

# The functional budgets of clk also stand on the flat reference. In run
# T28 the slices' registers stood up to 6.8 ps late against their groups,
# the flat mean lay later than the top's own, and flat timing missed setup
# from load_valid by 6.9 ps where this repair, on the top's own reference
# alone, had left +0.6 ps. The reference register is up to its offset from
# the flat mean, by which each budget here is widened.
set flat_reference [at_flat_mean_arrival clk]
set widening $::flat_reference_offset(clk)
set core_inputs  [get_ports {load_valid load_data cycle_start}]
set bus_outputs  [get_ports {inst*_data inst*_valid}]
set_input_delay  {*}$flat_reference -max [expr {445.0 + $widening}] -add_delay $core_inputs
set_input_delay  {*}$flat_reference -min [expr {-$widening}]        -add_delay $core_inputs
set_output_delay {*}$flat_reference -max [expr {445.0 + $widening}] -add_delay [get_ports load_ready]
set_output_delay {*}$flat_reference -min [expr {-$widening}]        -add_delay [get_ports load_ready]
set_output_delay {*}$flat_reference -max [expr {355.0 + $widening}] -add_delay $bus_outputs
set_output_delay {*}$flat_reference -min [expr {-$widening}]        -add_delay $bus_outputs

# The slice views' early derate, as sign-off reads it
source [file dirname [info script]]/slice_view_derates.sdc
