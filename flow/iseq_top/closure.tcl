# ============================================================================
# closure.tcl : clock tree and global route settings of the top
# ============================================================================

# Clock tree
# The tree builder sizes the tree on M5's values, as in the slice. Every
# estimate after it takes M6's: on T19's routed top, estimated with M5's
# values, the groups' mean arrival at SS came out 31 to 51 ps later than
# extracted and the slice clock pins 4 to 25 ps later, so that the taps
# left the slices' registers late against the top's, and hold repair saw
# the slices' outputs into the bus registers short by the difference. With
# M6's values the same database read the groups 2 to 15 ps and the pins -16
# to +10 ps from extraction, and with M7's 7 to 13 and 5 to 25 ps early.
set clock_tree_layer     M5
set clock_wire_layer     M6
# Distance between the tree's buffers along its wires, in um. Unbounded, in
# T29 and T30 the builder drove group 3's west half from one buffer over 122
# um of the spine (228 um with a leaf reach buffer), whose wire delay
# changes little between corners: the leaf buffer at its end, clkbuf_leaf_4,
# read 77.0 ps at SS and 75.3 ps at FF on T30b's extracted wires, so the
# loader's registers came 89 ps after the input budgets' reference at FF,
# and the ECO left hold at -31.8 ps on the load stream's inputs with no
# setup to spare at SS. Bounded at 60 um, the same placement read hold +0.1
# ps at FF and setup +8.0 ps at SS after global route's repair (probe T30p),
# against -33.2 and +9.3 ps in T30b, with 463 fewer cells.
set tree_buffer_distance 60
set clock_root_buffer    BUFx12f_ASAP7_75t_L
set clock_buffers        {BUFx12f_ASAP7_75t_L}
set group_muxes          {u_test_control.u_group0_mux.u_cell u_test_control.u_group1_mux.u_cell
                          u_test_control.u_group2_mux.u_cell u_test_control.u_group3_mux.u_cell}

# Leaf sinks further than this from their buffer, in um
set leaf_reach           50.0

# Group balance
# The tree builder gives each group its own tree, and the groups further
# east came out later. Clock buffers go between the faster groups'
# multiplexer and gates until every group is within the tolerance of the
# slowest.
set group_tolerance      8.0
set group_balance_rounds 24

# Slice clock
# Each slice pin is driven ahead of the top's registers of its group by the
# slice's own insertion: the mean late arrival over its registers, measured
# on the routed slice with the top's derates at each corner
# (scripts/slice_insertion.tcl), as the tree stage reads the top's groups.
# The view's clock tree arcs give only the earliest and latest path.
proc measured_insertion {file} {
  if {![file exists $file]} {
    error "no slice insertion $file: make builds it with the slice's views"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^insertion ([0-9.]+) } $text -> insertion]} {
    error "no insertion figure in $file"
  }
  return $insertion
}
set slice_insertion [dict create]
foreach corner {slow fast} {
  dict set slice_insertion $corner \
    [measured_insertion $slice_timing_views/iseq_slice_$corner.insertion]
}
set slice_tap_reach      100.0
# With the group gate's ICGx1 the slice pins' slew at global route was
# 158 ps at SS; ICGx3 gave 58 ps and ICGx4 46 ps, against sign-off's 60 ps
# at TT.
# The taps and the buffers ahead of them are of the lowest threshold, whose
# delay at FF is the largest share of that at SS (in the kit's tables, at
# 20 ps of input slew at SS and 12 at FF: ICGx4 0.54 to 0.57 against 0.51
# to 0.54 in LVT, BUFx12f 0.59 to 0.60 against BUFx2's 0.49 to 0.53), nearer
# the groups' trees, whose registers took 0.61 to 0.63 in run T24's tree
# stage. With ICGx4 and BUFx2 in LVT, the slices balanced at SS stood up to
# 12 ps early at FF there.
set slice_tap_master     ICGx4_ASAP7_75t_SL
# Buffers ahead of an early tap, each about 17 ps at SS in the kit's
# tables, at most six
set tap_delay_cell       BUFx12f_ASAP7_75t_SL
set tap_delay_step       17.0
set tap_delay_limit      6
set slice_tap_tolerance  25.0
# Buffers ahead of a shift clock's multiplexer, at most
set shift_delay_limit    6

# Port registers stay within the larger of these of their clock's mean.
# One earlier than the threshold at the tree gets a buffer ahead of its
# clock pin, since T12's earliest moved 17 ps further from the mean between
# the tree and sign-off.
set port_skew_share      0.05
set port_skew_floor      30.0
set port_trim_threshold  22.0
# A leaf whose port register is later than this at the tree gets a tap of
# its own; the tree stage estimated T19's loader 15 ps early.
set port_late_threshold  10.0
set port_late_reach      160.0
set clk_port_pattern     {load_valid load_data* cycle_start load_ready inst*}
set pclk_port_pattern    {paddr* psel penable pwrite pwdata* pstrb* pprot* prdata* pready pslverr}

# Repair margins
# As in the slice, long nets extract with more capacitance than global
# routing estimates, so slew and capacitance keep a wide margin. The top's
# own cell area is small, and its 2,056 bus bits and their chain hops lie
# within 15 ps of hold, so a 15 ps margin took 4,500 hold buffers (17% of
# the top's cell area) where 5 ps leaves about 600 endpoints to repair.
set setup_margin         10.0
set hold_margin          5.0
set slew_margin          40
set cap_margin           40
set hold_buffer_limit    0.10

# The platform bars every *xp* cell, the kit's hold delay cells among them.
# The top frees those for hold repair alone, so that it buys its delay with
# fewer and slower cells than BUFx2: T11 took 2,445 BUFx2 at its clock
# trees, 10.0% of its cell area, and 1,110 endpoints missed hold again at
# global route. Freed in every repair, they changed the clock trees.
# With all four freed, the repair took HB4xp67 alone (T22: 1,893 of 1,895
# hold cells), about 35 ps at FF and 53 ps at SS, where most endpoints
# missed by a few ps: on T22's extracted wires the hold slack through its
# hold cells was 46 to 61 ps on average. On the tree of T22 and T23,
# HB1xp67 and HB2xp67 took 2,060 cells and 150.2 um2 to global route
# (8.2%), against 1,857 and about 189 um2 with all four; HB1xp67 alone
# took 3,405 and 198.8 um2 (run T23a).
set hold_delay_cells     {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
if {[info commands repair_timing_only] eq ""} {
  rename repair_timing repair_timing_only
  proc repair_timing {args} {
    if {"-hold" ni $args} {
      return [repair_timing_only {*}$args]
    }
    # Hold repair keeps the setup margin. At T29's global route it added
    # delay on the load stream inputs, whose capture registers read 99 ps
    # after the budgets' reference at FF and 49 ps before it at SS, and
    # setup fell from +31.6 to -25.0 ps.
    if {"-setup_margin" ni $args} {
      lappend args -setup_margin $::setup_margin
    }
    unset_dont_use [get_lib_cells $::hold_delay_cells]
    try {
      repair_timing_only {*}$args
    } finally {
      set_dont_use [get_lib_cells $::hold_delay_cells]
    }
  }
}

# Long wires
# Four repeater inputs in T12 read 0.43 to 0.46 ns of slew at sign-off
# against 0.32, each at the end of a run of about 185 um through a channel
# whose extracted resistance was 5.7 to 6.1 kOhm, which global routing's
# estimate had passed. Electrical repair on the top therefore also splits
# every wire longer than this, in um.
set max_wire_length      120
if {[info commands repair_design_only] eq ""} {
  rename repair_design repair_design_only
  proc repair_design {args} {
    if {"-max_wire_length" ni $args} {
      lappend args -max_wire_length $::max_wire_length
    }
    return [repair_design_only {*}$args]
  }
}

# Global routing
# The global router takes the top routing layer over a block whose layer
# below is obstructed as full, so with M7 on top it left M7 unused over the
# slices, their only free layer, and every run from the spine to an edge
# channel went up a 6 um channel on M3 (36 ohm/um against M7's 12.5). T16's
# five slew misses were such runs, 164 to 182 um of scan chain hops. M8 is
# therefore the router's top layer, with no capacity of its own, and M3 and
# M5 are closed in the channels east of each slice, which hold no cells, so
# that these runs take M7. Detailed routing stays on M7 and below.
set routing_adjustments [concat $cell_layer_adjustments {
  M7 0.10
  M8 1.00
}]
set route_top_layer      M8
set channel_closed_layers {M3 M5}
# The router's cells at a channel's sides are partly over a slice, and kept
# enough M3 to take T16's runs, so the closure reaches into the slices,
# where M3 and M5 are obstructed anyway. East of the last slice it runs to
# the die's edge: in T19 two runs took M3 in the strip beyond the core.
set channel_overlap      1.2
if {[info commands apply_stock_settings] eq ""} {
  rename apply_platform_settings apply_stock_settings
  proc apply_platform_settings {} {
    global route_top_layer channel_closed_layers channel_overlap
    apply_stock_settings
    set_routing_layers -signal M2-$route_top_layer -clock M4-$route_top_layer
    set block [ord::get_db_block]
    set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set reach [expr {round($channel_overlap * $dbu)}]
    set channels {}
    foreach channel [slice_channels [$die xMax]] {
      lassign $channel x0 y0 x1 y1
      lappend channels [list [expr {$x0 - $reach}] $y0 [expr {min($x1 + $reach, [$die xMax])}] $y1]
    }
    foreach channel $channels {
      set region [lmap value $channel {expr {$value / double($dbu)}}]
      foreach layer $channel_closed_layers {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
      }
    }
    # The router's last column of cells at the die's east edge is wider
    # than the others and kept its M3 capacity under the region adjustment:
    # in T22 two runs of 164 um from the north edge channel to the spine
    # took M3 at x = 356.88 um there, guides and wires alike, and read
    # 0.3419 and 0.3207 ns of slew at their ends. East of each row's last
    # slice the closed layers are therefore also obstructed, which both
    # routers honour. No pin stands there: the slices' pins are on their
    # north and south edges, and the top has none on its east edge.
    set tech [[ord::get_db] getTech]
    set closures {}
    foreach {row names} $::slice_rows {
      set box [[$block findInst [lindex $names end]] getBBox]
      foreach name $channel_closed_layers {
        lappend closures $name [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
      }
    }
    # The slice obstructs M6 over the whole height of its west and east
    # side strips (1.08 um each), so an M7 track over a strip has no layer
    # to step sideways on but M8. In T30a the router ran one net 38 um up
    # the M7 track at x = 7.376 um, 32 nm inside u_slice0's west edge, where
    # the net's global route cell reached over the edge, and stepped to the
    # channel's track at 7.056 um through 0.32 um of M8. M7 is therefore
    # obstructed over every side strip, which both routers honour. The
    # strips are read from the slice's own M6 obstructions.
    foreach strip [slice_side_strips] {
      lappend closures M7 $strip
    }
    foreach {name rect} $closures {
      set layer [$tech findLayer $name]
      lassign $rect x0 y0 x1 y1
      set found 0
      foreach obstruction [$block getObstructions] {
        set b [$obstruction getBBox]
        if {[$b getTechLayer] eq $layer && [$b xMin] == $x0 && [$b yMin] == $y0 &&
            [$b xMax] == $x1 && [$b yMax] == $y1} {
          set found 1
        }
      }
      if {!$found} {
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
      }
    }
  }
  # Detailed routing keeps signals on M7 and below: the requirements give
  # M8 and M9 to power alone. Neither the routing layers nor obstructions
  # above them bind the router, which keeps via edges up from its top
  # layer: with its layers ending at M7 it left M8 on one net each in runs
  # T28, T29b and T29c, and in T30a, with M8 inside its layers and
  # obstructed over the whole die, it still stepped through 0.32 um of M8
  # and reported no violation. The cause, read in T30a, is the slices'
  # side strips (see the obstructions above). A net still above M7 stops
  # the stage, which first writes the database beside its output for the
  # net to be read.
  rename detailed_route stock_detailed_route
  proc detailed_route {args} {
    global max_routing_layer
    set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set limit [[$tech findLayer $max_routing_layer] getRoutingLevel]
    puts [format "Detailed routing between levels %d and %d, %d guides above %s" \
      [$block getMinRoutingLayer] [$block getMaxRoutingLayer] [guides_above $limit] $max_routing_layer]
    stock_detailed_route {*}$args
    set nets [nets_above $limit]
    if {[llength $nets] > 0} {
      write_db $::build_dir/8_above_limit.odb
      error "Nets routed above $max_routing_layer (database in 8_above_limit.odb): [lmap net $nets {$net getName}]"
    }
  }
}

# Each slice's side strips over which it obstructs M6 for its whole
# height, as {x0 y0 x1 y1} in database units, each side drawn in by M7's
# minimum spacing, so that the channel's last M7 track, whose wire stands
# 16 nm from the slice's edge, stays legal, and the first track over the
# strip does not.
proc slice_side_strips {} {
  set block [ord::get_db_block]
  set inset [[[ord::get_db_tech] findLayer M7] getSpacing]
  set strips {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $::slice_master} {
      continue
    }
    set width  [$master getWidth]
    set height [$master getHeight]
    set box    [$inst getBBox]
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] ne "M6" ||
          [$obstruction yMin] != 0 || [$obstruction yMax] != $height} {
        continue
      }
      set x0 [$obstruction xMin]
      set x1 [$obstruction xMax]
      if {[$inst getOrient] in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      } elseif {[$inst getOrient] ni {R0 MX}} {
        error "slice [$inst getName] in orientation [$inst getOrient]"
      }
      lappend strips [list [expr {[$box xMin] + $x0 + $inset}] [$box yMin] \
                           [expr {[$box xMin] + $x1 - $inset}] [$box yMax]]
    }
  }
  if {[llength $strips] == 0} {
    error "no side strip found on the slices' M6"
  }
  return $strips
}

proc guides_above {limit} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $limit} {
        incr count
      }
    }
  }
  return $count
}

proc nets_above {limit} {
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                          $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
          lappend nets $net
          break
        }
      }
    }
  }
  return $nets
}

# Setup slack at global route below which detailed routing is not started
set route_setup_floor    -25.0

# Fill
set fill_masters {}
foreach flavour {L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${master}_ASAP7_75t_$flavour
  }
}
