.. ===========================================================================
.. t4_top_clock_trees.rst : first clock trees of the top, stopped in repair
.. ===========================================================================

=========================================
T4: top clock trees, stopped in repair
=========================================

The top's clock-tree stage (flow/iseq_top/cts.tcl) disconnects the eight
slice clock pins, builds the register trees, balances the four group trees
with buffers between each faster group's multiplexer and its gates, and then
taps each slice from the group tree net whose arrival puts the slice's own
registers at the group's insertion.

On the committed slice views, written from the placed slice before its
clock tree, each slice clock pin loads 1,037 fF. The tap buffers drove those
pins with a 1.3 ns slew and the pins arrived at 622 to 745 ps against group
means of 302 to 406 ps, so the run was stopped. Views written in a scratch
run from the slice after its clock tree (``7_cts.odb``) give a 14 fF clock
pin and 164 to 229 ps of internal insertion. With them the groups balanced
as follows at SS.

=====  =====  ============  =======
Group  Sinks  Insertion ps  Skew ps
=====  =====  ============  =======
0      709    530.0         70.4
1      741    531.7         53.5
2      804    536.9         53.2
3      770    536.3         88.1
=====  =====  ============  =======

Slices 0 to 6 were tapped within 9 ps of their targets. Slice 7 stayed at
571 ps against 336 ps, because the only tree net within reach was a leaf
net. After the flow SDC was read again with the shift clocks created, setup
repair began at -1,317.4 ps with 9,031 failing endpoints, the worst at
``scan_out[7]``, and was stopped after 6 minutes without a diagnosis. Global
route was not run.

What follows from it:

* The slice views for the top must come from the slice after its clock tree
  or routing, written with propagated clocks, so that the slice's internal
  insertion is in the view's arcs; the committed views are from placement.
* The group trees are deep (530 ps against the slice's 200 ps), because the
  tree builder cloned each group gate three times and added delay buffers.
  Placing the group gates nearer the die centre, or a hand-built trunk per
  group, are the next candidates.
* The failing endpoints appear only once the shift clocks exist; the
  ``scan_out`` output delay, which the flow SDC sets against ``clk``, and
  the shift-clock paths are the first suspects.
