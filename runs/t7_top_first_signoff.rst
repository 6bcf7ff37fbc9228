.. ===========================================================================
.. t7_top_first_signoff.rst : first routed top and its sign-off run
.. ===========================================================================

==========================================
T7: the first routed top and its sign-off
==========================================

T7 routed the top of run T6 (``make top-final`` at commit 0a3a938, 8
threads) and ran the whole sign-off on it. Global route had no overflow, and
repair there added 1,523 hold buffers, because hold at FF read -93.8 ps on
global-route parasitics against +4.5 ps at the tree. Detailed routing began
at 4,760 violations, reached 3 after four passes and took 32 further passes
to clear the last M3 spacing markers; it ended with none and no antenna
violation. Routing took 80 minutes, most of it in those last passes.

The flow's extracted report then showed the cause of the worst misses::

    Startpoint: u_bus_register4.inst_data[0]$_DFF_P_ (clocked by shift_clk0)
    Endpoint: u_apb_bridge.prdata[25]$_DFFE_PP_ (clocked by shift_clk0)
      clock network delay (propagated)  296.7 at the start, 754.9 at the end
    -227.4   slack (VIOLATED)

In the test modes the APB registers take group 0's clock through the APB
multiplexer and then the pclk tree, and T6 had left that input on the
end of group 0's tree. Run T8 taps it from group 0's tree instead.

The sign-off run (``signoff run signoff/iseq_top.toml``) passed lock, size,
design, placement, grid, bench, coverage, gatesim (22 of 22), corners,
crossings, macros, routing, exceptions and sdc. It failed the following.

======================  ==============================================================
Check                   What failed (T7)
======================  ==============================================================
slack                   hold only: shift -554.6 ps and capture -517.6 ps at SS, from
                        ``scan_in`` and group 0 into the APB registers (36 and 74
                        endpoints); func and mbist -26.2 ps (``scan_in`` to a scan
                        input) and -7.8 ps at FF on 13 ``load_data`` inputs. No setup
                        miss in any mode.
clocks                  port skew 48.4 ps against 44.4 (2 bus registers); clock slew
                        at TT up to 144.6 ps against 60 on 12 pins
electrical              slew up to 0.62 ns on 7 test-enable pins of the group gates'
                        clones, which share one tie cell
parasitics, power, ir   16 nets named after ports, brackets included, did not match
                        between netlist and SPEF, so power and IR could not run
equiv, rtl              40 slice pins: the 8 clock pins, tapped ahead of the group
                        gates, and the scan inputs of slices 0 to 3, which the
                        stitched chains feed from the group's own flops
constrained             ``scan_in`` to the APB registers left unbounded in func and
                        mbist by a false path
structure, rebuilt      lockup latches and unread APB inputs not yet listed, and the
                        bump files under other names
lvs                     2 shorts into slices 3, 6 and 7 (VDD, and a top net)
======================  ==============================================================

What followed, in run T8: the slice and APB taps are clones of the group
gate fed from the tree ahead of the gates, so that nothing takes an edge
while its gate is closed; ``repair_tie_fanout`` gives each gate clone its
own tie cell; port buffers are renamed without brackets; ``scan_in`` to the
APB registers is bounded by one pclk period in func and mbist; the latches
and unread inputs are listed with their reasons. The LVS shorts, the port
skew and the clock slew at TT are not yet diagnosed.

==================================  ===============
Figure (T7)                         Value
==================================  ===============
Flow setup WNS, SS (extracted)      +33.3 ps
Sign-off setup, every mode          met
Top cells, fill and taps excluded   11,043
Hold buffers                        2,251, 9.11% of cell area
SLVT share                          4.8%
Router violations                   0
==================================  ===============

T8 and T9: the fixes
====================

T8 (commit 4d9e677) tapped the APB multiplexer's test input from group 0's
tree at 16 ps from its target, and was stopped in routing once T7's
sign-off showed that every tap, buffers ahead of the group gates, let a
slice take edges with its gate closed. A first attempt took the taps from
the nets after the gate clones instead, and put the slices 94 to 220 ps
late, since the tree builder places the clones deep in the tree. T9
(commit 8ffc74e) makes each tap a clone of its group's gate, fed from the
tree ahead of the gates. With the clone's 85 ps in the estimate, every slice
lands within 8 ps of its target and the APB end 27 ps early.

=====================================  ==================  ==================
Figure (flow estimate)                 T9, clock trees     T9, global route
=====================================  ==================  ==================
Setup WNS, SS                          +3.1 ps             +9.0 ps
Hold WNS, FF                           -37.4 ps            +4.8 ps
Port registers of clk from the mean    41.7 ps (limit 44)  --
Hold buffers added                     1,549 (6.6%)        2,617 more
=====================================  ==================  ==================

Repair at global route added 2,617 hold buffers to T9, against 1,523 in
T7, so the top's hold-buffer area is likely over its 10% limit once T9 is
routed; the paths that drove it have not been read yet. T9 was in detailed
routing when this record was written.
