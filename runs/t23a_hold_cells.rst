.. ===========================================================================
.. t23a_hold_cells.rst : T23a, the top's hold cells and its unloaded clock buffer
.. ===========================================================================

==========================================================
T23a: the top's hold cells and its unloaded clock buffer
==========================================================

Two of T22's open items (see "S14 and T22: the whole run at commit
94bfedb"), traced on T22's own databases: the top's hold cells at 10.31% of
its cell area against 10%, and the hand-off's model check stopping at a
clock buffer without parasitics. Both fixes are in the flow (commits
5026552 and c28a290) and in no whole run yet.

1 Hold cells
============

1.1 What the repair bought
--------------------------

T22's final netlist holds 1,895 cells named ``hold<N>``: 1,893 HB4xp67, one
BUFx2 and one BUFx6f (read from ``9_final.v``). The top frees HB1xp67 to
HB4xp67 for hold repair, and the repair took HB4xp67 every time.

On T22's final database with its extracted SPEF and the flow's SDC (both
corners in one session, propagated clocks), the worst hold slack through
each hold cell's output (``slack_min``) reads:

====================  =========================  =====  ===================  ==============
Inserted by           Names                      Cells  Mean slack through   Cells under 20
====================  =========================  =====  ===================  ==============
tree stage            ``hold2775``-``hold3627``  853    46.0 ps              38
global route, ECO     ``hold4096``-``hold5145``  1,042  57 to 61 ps          0
====================  =========================  =====  ===================  ==============

One path read in full, from ``u_slice0/inst_data[59]`` into
``u_bus_register0.inst_data[59]$_DFF_P_/D`` at FF, on ``clk``: arrival
318.2 ps at the slice pin, 34.4 ps through ``hold3500`` (HB4xp67; 53.3 ps
at SS), required 301.0 ps, slack 51.7 ps. The same endpoint read 40.8 ps on
the tree stage's own database (``7_cts.odb``, placement estimates). Without
its hold cell it stands at about +6 to +17 ps: the endpoint missed by a few
ps against the 5 ps margin, and the smallest step the repair took was 35
ps. Most of the top's hold endpoints are bus register bits that lie within
15 ps of hold (the closure's settings, "Repair margins"), so the step size
of the delay cell, not the size of the misses, set the area.

1.2 Runs
--------

Each session read the tree that the whole run at e094f2d (T23) built
(``7_1_tree.odb``; its tree and clock-tree repair logs give T22's figures,
853 hold cells among them), ran the top's
``cts_repair.tcl`` with a different set of freed hold cells, and then the
global-route part of ``route.tcl`` (global route, repair_design,
repair_timing for setup and hold, the report before the fill), at 2
threads each. None of them was routed in detail.

===========  =======================  ===========================  ========  ==========
Hold cells   Tree stage               To global route (total)      Setup SS  Hold SS/FF
===========  =======================  ===========================  ========  ==========
HB1 to HB4   853, 87.0 um2, 5.1%      about 1,857, 189 um2 (T22)   +5.5 ps   +13.0/+4.3
HB1 to HB3   883, 77.2 um2, 4.6%      1,914, 167.5 um2, 9.1%       +5.5 ps   +10.1/+5.0
HB1, HB2     960, 70.0 um2, 4.2%      2,060, 150.2 um2, 8.2%       -2.5 ps   +5.8/+4.8
HB1 only     1,105, 64.5 um2, 3.8%    3,405, 198.8 um2, 10.6%      +18.9 ps  +6.9/+3.5
===========  =======================  ===========================  ========  ==========

The first row's global-route figures are T22's own (the route stage's log).
With HB1xp67 alone the tree stage was smallest, but global route's misses
of up to 50 ps at FF then took 2,300 more cells. HB1xp67 and HB2xp67 gave
the smallest total; HB1xp67 to HB3xp67 came second, with the setup slack
of all four kept. The flow now frees HB1xp67 and HB2xp67 (commit c28a290),
which leaves the most room under the 10% limit for the ECO's cells and for
extraction's shift.

The -2.5 ps at SS after global route is the repair's own estimate; T22
read +5.5 ps there and +7.7 ps on its extracted wires before the ECO, whose
setup repair resizes and swaps Vt where setup is within 5 ps. Whether the
extracted top keeps its hold and setup with the smaller cells, and what
share its hold cells take at sign-off, is for the next whole run.

2 The unloaded clock buffer
===========================

``make handoff`` stopped at the top's model check::

    the netlist at slow has 1 drivers without parasitics, first
    clkbuf_1_1__f_clonenet_2_u_bus_register3.clk/Y

In T22's routed databases (``8_0_route.odb``, ``8_route.odb``) that
buffer's output net, ``clknet_1_1__leaf_clonenet_2_u_bus_register3.clk``,
has one pin, the buffer's own output, and no wire; the hand-off SPEF names
the net in its name map and gives it no ``*D_NET``. The tree stage's log
shows why: late leaf taps 1 and 2 of group 3 took all sixteen leaf buffers
of ``clonenet_2_u_bus_register3.clk`` (twelve and four), which left one
branch buffer of that tree with no load.

The tree stage now removes clock buffers whose net reaches no pin, up the
tree until none is left (commit 5026552). Run on T22's placed top
(``6_place.odb``) with 2 threads, it reported::

    Clock buffers without loads removed: 1 clkbuf_1_1__f_clonenet_2_u_bus_register3.clk

and every other figure of the stage's log as T22's, with 8,646 cells
against 8,647.

The model check itself was not changed: a driver that reaches pins and has
no parasitics still fails it.
