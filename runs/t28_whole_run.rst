.. ===========================================================================
.. t28_whole_run.rst : S17 and T28, the whole run at commit 0caea63
.. ===========================================================================

============================================
S17 and T28: the whole run at commit 0caea63
============================================

``make signoff RECORD=--record THREADS=12`` ran from a clean clone of
commit 0caea63 into an empty build folder. As in T27, ``make slice-place``
ran first and ``make top-place`` beside the run's slice steps, both at 12
threads. Against T27's commit 2f2df51 the run changes three things:

* the slice's flow constraints time ``scan_enable`` in the window in which
  the top times it in shift, not at the core clock (section 1);
* the stage scripts and checks share their common steps as procedures
  (section 3), which the duplicates report had listed;
* the ECO's constraints measure each clock's flat reference once.

Results, from ``build/signoff.log`` and each step's output:

===========================  ===========================================================
Step                         Result
===========================  ===========================================================
slice-final                  routed, 2,735 s
slice-signoff                SIGNOFF PASS iseq_slice, 27 passed (720 s)
slice-signoff-shift          power and IR pass (485 s)
slice, ``--release``         SIGNOFF PASS iseq_slice, 28 passed, on this run's build
top-final                    routed, no router violation, 11,628 s; the ECO routed in
                             its fourth and last try
top-signoff                  SIGNOFF FAIL iseq_top, 28 passed, failed: routing, one net
                             above M7 (2,146 s)
top-signoff-odd              power and IR pass (370 s)
checks-final                 FAIL: flat timing -6.9 ps (setup, func, SS); every other
                             check passes (2,454 s)
top-signoff-shift            power and IR pass (387 s)
top-signoff-shift-odd        power and IR pass (408 s)
handoff                      every view and report built, model checks pass (230 s)
===========================  ===========================================================

The run ended with 2 of 10 steps failed, top-signoff and checks-final.
The hand-off's models agree with flat timing on 33 of 33 top arcs and 27
of 27 slice arcs. runs/signoff.csv was not taken from this run: it stays
release 1.0's, from S16 and T27.

1 Slice (S17): the scan enable in the shift window
==================================================

Before
------

The slice's flow constraints set the input delay of every test input to
55% of the 888.9 ps core period, so the flow gave ``scan_enable`` 373 ps
after uncertainty from the pin to its 2,217 scan flops. Its paths were the
flow's worst. On S16's routed slice, with the flow's constraints and
extracted parasitics (``9_final.spef``), the five worst endpoints were all
scan enable pins::

    u_aligner.literal[39]$_DFF_P_/SE          (SDFHx1_ASAP7_75t_L)   982.46  974.66    7.79 (MET)
    u_decoder.lookup_literal[50]$_DFF_P_/SE   (SDFHx1_ASAP7_75t_L)   980.92  972.63    8.29 (MET)

Every sign-off mode holds ``scan_enable`` by case analysis, so sign-off
never sees these paths; the flow's repair worked on them while the
functional paths that sign-off judges stood behind them.

Cause and fix
-------------

The top times the slices' scan enable in shift from the scan sequencer's
``test_clk`` edge to the next group edge, half a ``test_clk`` period
(1,250 ps) later for groups 1 and 3, less the shift clocks' 150 ps setup
uncertainty. The slice now keeps 45% of that window, 495 ps, as it keeps
45% of the core period elsewhere (design specification, section 7.2). The
budget stays finite: S12 left the scan enable untimed, its tree took 1.9 ns
and T17 missed the shift window by 772 ps (runs/s12_scan_enable_untimed.rst).

Read again on S16's routed slice with the new constraints (same session
set-up as above, a probe session outside the repository), the worst
endpoints are functional::

    u_stream_a.u_clock_gate.u_cell/ENA (ICGx5_ASAP7_75t_L)   965.71  951.28   14.43 (MET)
    u_stream_a.u_macro/ce_in (fakeram_256x64)              1010.70  993.73   16.97 (MET)
    u_fetch.window[112]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)      991.31  970.79   20.52 (MET)

and the scan enable's worst reads +129.5 ps. The +14.4 ps is the figure
that sign-off read on S16.

S17
---

The slice rebuilt from synthesis with the new budget. Figures in ps at SS
(hold at FF), from the stage logs and sign-off:

======================================  ==============  ==============
Figure                                  S16             S17
======================================  ==============  ==============
Worst path after placement              +8.0, scan      +17.1,
                                        enable          ``test_mode``
Setup after the tree's repair           +15.8           +17.6
Hold buffers logged at the tree stage   1,355           1,696
Setup at global route, after repair     +16.0           +32.4
Setup, flow's extraction                +8.5            +2.8
Setup, sign-off (func, SS)              +14.4           +2.8
Hold, sign-off                          +11.5           +11.7
Cells after finish                      25,093          25,039
Cell area, um2                          3,019.9         3,000.7
SLVT share                              9.2%            8.5%
Wire length, um                         231,429         230,960
Power, workload                         24.69 mW        24.70 mW
Scan enable setup arc in the SS view    133 to 163      255 to 266
======================================  ==============  ==============

The slice reads SIGNOFF PASS with 27 checks passed, but its setup margin
fell from +14.4 to +2.8 ps. The worst path after extraction is functional,
as the fix intended, and is the fetch window's::

    u_fetch.u_pointer.pointer[93]$_SDFFE_PP0P_  ->  u_fetch.window[108]$_DFF_P_
      launch clock network delay   203.2 ps
      capture clock network delay  160.2 ps
      slack                          2.8 ps

The capture register's clock arrives 43 ps before the launch register's,
and the path lost 29.6 ps between global route (+32.4 ps) and extraction.
S12, whose scan enable was untimed, lost 22 ps the same way on a fetch
path. With the scan enable paths no longer the worst, the functional
paths' loss to routing and skew now shows at sign-off directly: the flow's
30 ps setup margin at global route covered S7 to S16 (6 to 22 ps) but not
S17's 29.6 ps. Neither the skew between the two fetch registers nor the
route's loss on that path was repaired in this run.

The scan enable tree is slower, 255 to 266 ps of setup arc at SS against
133 to 163 ps, within its 495 ps budget; section 2 gives the top's shift
slack on it.

2 Top (T28)
===========

Figures in ps, SS / FF, from the stage logs, against T27's:

===============================  ==============  ==============  ==============  =============
Stage                            Setup T28       Hold T28        Setup T27       Hold T27
===============================  ==============  ==============  ==============  =============
Clock tree, after repair         +8.3 / +70.6    +5.7 / +2.4     +16.3 / +94.8   +8.2 / +4.3
Global route, before repair      -15.2 / +175.5  -51.8 / -139.4  +19.5 / +200.8  -28.2 / -71.8
Global route, after repair       +8.5 / +182.0   +12.1 / +4.0    +2.5 / +190.4   +18.2 / +4.3
Before the ECO (extracted)       -8.6 / +175.9   -35.0 / -35.0   +16.8 / +197.6  -11.7 / -17.3
After the ECO's repairs          +1.8 / +179.6   +14.6 / +5.0    +18.1 / +197.6  +7.5 / +2.8
Finish (extracted)               -1.4 / +183.4   +12.0 / +4.7    +19.8 / +197.5  +7.0 / +4.8
===============================  ==============  ==============  ==============  =============

The resizer logged 322 hold buffers at the tree stage (T27: 470); at
global route it logged 7 against 425 endpoints with hold misses, while
the cell count rose from 9,148 to 10,113 with 436 electrical repair
buffers, so that line is again not a count of the cells added. Global
route had no overflow (6.03% of capacity used); detailed routing took 57
minutes at 12 threads (peak 27.7 GB).

At the end of the tree stage the slices' clock pins, with each slice's
insertion added, stood +0.7 to +6.8 ps from their groups' registers at SS
and +0.1 to +8.5 ps at FF (``7_1_tree.log``); in T27 they stood -8.5 to
-1.4 and -3.9 to +3.1 ps. The slices' registers are now a few
picoseconds late against the top's, where they were early.

The ECO's first detailed routing stopped at DRT-1231 on
``u_bus_register3.inst_data[7]/SE``, and its second on
``u_spine2.slice_step_count[2]/SI``, both scan pins of scan flops, as were
the pins of T24 to T26 (``u_bus_register5.inst_data[211]/SE``,
``u_loader.remaining[7]/SI``). The stage's retry, which routes the named
pins' nets again as well, stopped a third time on
``u_spine2.slice_step_count[9]/SE`` and routed clean in its fourth try, the
last that the stage allows (``ECO_TRIES`` = 4). The failed tries took 14,
31 and 30 minutes. The ECO's setup repair resized two cells; its hold repair
stopped at +5.02 ps at FF, above its 5 ps margin, with 198 new cells.

The flow's own extraction after finish reads setup -1.4 ps at SS on one
endpoint, where T27's read +19.8 ps.

Sign-off of the top
-------------------

Sign-off fails on one item of ``routing``::

    FAIL  routing      5 of 6 items passed, 471 s
            fail top_layer: 1 nets above M7: net3305 on M8 at 7.184 222.356 um

``net3305`` joins two repeaters of one long run (``wire3307/Y`` to
``wire2305/A``) and has five wire segments on M8. The top's signal layers
end at M7, with M8 and M9 for power. The top's global router takes M8 as
its top layer with no capacity of its own, and the stages' detailed
routing is meant to be held to M7 by a wrapper in the closure settings,
which sets the routing layers to M2-M7 before each ``detailed_route``.
The five M8 segments are already in the route stage's database
(``8_0_route.odb``, read after the run with a probe session outside the
repository), so they come from the route stage's detailed routing, not
from the ECO. T27's route left no net on M8. The wrapper therefore does
not hold detailed routing to M7 on its own; why, and whether the
router's own top-layer option would, was not traced.
Every other check passes. The worst items, from its report:

==========================  ===============================================  ==========
Item                        T28                                              T27
==========================  ===============================================  ==========
Setup, func, SS             +0.6 ps, ``load_valid`` to                       +22.64 ps
                            ``u_loader.record_address[5]``
Hold, capture, FF           +4.72 ps,                                        +3.87 ps
                            ``u_apb_bridge.access_write_data[14]`` to
                            ``u_register_file.step_count[78]``
Slew                        0.2267 ns at ``wire3273/A`` (limit 0.32)         0.2348 ns
Port registers, clk, SS     33.3 ps (limit 44.4)                             29.3 ps
Power, workload             208.57 mW                                        208.53 mW
IR drop, even parity        0.71% on VDD, 0.83% on VSS (limit 2.1%)          0.71/0.80%
IR drop, odd parity         0.71% on VDD, 0.72% on VSS                       0.71/0.72%
IR drop, shift              0.70/0.70% even, 0.70/0.71% odd (199.5 mW)       the same
Shift, slices' scan enable  +843.8 ps setup at SS (``u_slice3``)             +916.6 ps
                            (read from sign-off's shift tables)
DRC, LVS                    clean (DRC on 267 of 1,332 windows), clean       the same
==========================  ===============================================  ==========

Timing passes, ``slack`` 72 of 72 items, but the setup margin at the load
stream inputs fell from +22.64 to +0.6 ps, and the flow's own extraction
after finish read -1.4 ps. The slices' scan enables, with S17's slower
tree, keep +843.8 ps in shift.

3 Shared steps: the same databases from the shorter scripts
===========================================================

The duplicates report listed shared lines between the two levels' stage
scripts, the views scripts and the checks. They are now procedures:
``open_stage``, ``open_netlist``, ``initialize_core``,
``connect_supplies``, ``place_globally``, ``write_global_place``,
``finish_placement``, ``chain_flop`` and ``build_clock_tree`` in
``flow/stage.tcl``, ``retap`` in the top's tree stage, the cell layers'
routing adjustments in ``flow/platform.tcl``, LEF and corner Liberty
reading in ``scripts/cell_views.tcl`` (which replaces
``handoff_libraries.tcl``), the box helpers in ``check_verdict.tcl``, the
flat sessions' work folder in ``flat_setup.tcl`` and two canned recipes in
``flow/checks.mk``. ``duplicates`` now lists two pairs in scripts/, both by
shape alone: the closing verdict lines of two Python checks and a table of
named arcs (marked boilerplate). They were left.

Before the run, each changed stage ran on S16's and T27's own inputs
(the slice at the old flow constraints) at 12 threads, and its database
was compared with the run's:

==========================  ==========================================
Stage                       Result against S16 and T27
==========================  ==========================================
Slice floorplan to place    identical databases (2 to 6), identical DEF
Slice tree                  identical database (4 threads)
Top floorplan to global     identical databases (2 to 5)
place
Top tree (cts.tcl)          identical database
Top placement, tree repair  differ in the orientation of one to two
                            cells (section 4)
Slice views, insertion,     identical files (abstract, stub, fast view,
abstract of the top         placed slow view, SS insertion, top LEF)
Gate and floorplan checks   pass on S16's global placement
==========================  ==========================================

4 The top's placement stage is not exactly repeatable
=====================================================

The top's placement stage, run several times on T27's global placement at
12 threads, gave two different placed databases: T27's own and one in
which one or two cells are mirrored the other way (``HPWL after`` of
``optimize_mirroring`` 122,724.4 against 122,724.1 um). Of fourteen runs
at 12 threads, with the old scripts and the new, seven gave each outcome;
two runs at one thread gave T27's. In four runs whose DEF was written just
before ``optimize_mirroring``, that DEF was identical, and so was the
result. Three runs with ``optimize_mirroring`` alone set to one thread
still gave both outcomes, so that command's own thread count is not the
cause. ``make probe-top-place-repeat`` (three runs at 12 threads, at low
priority beside this run's routing) gave the second outcome three times
(checksum feb59280630b). Which step makes the difference, and what
decides it, was not isolated. The tree repair stage showed the same kind
of difference once (two tap delay buffers mirrored).

This bounds how exactly a whole run repeats: two runs of the same commit
can differ in a cell's orientation from the top's placement on, and all
later stages then differ slightly. It may be the cause of small run-to-run
differences seen before; S15 against S16 was in the slice, whose
placement repeated exactly in these tests, and stays untraced.

5 What bounds the ECO's hold repair at ``u_loader.record_address[3]``
=====================================================================

T27's ECO stopped its hold repair at +2.8 ps at FF against its 5 ps
margin, at ``u_loader.record_address[3]``. ``make probe-eco-hold-bound``
on T27's final database, with the ECO's constraints and extracted
parasitics, reads for that pin:

=============  ==========================  ===========================
Clock          Setup at SS                 Hold at FF
=============  ==========================  ===========================
clk (func)     +28.7 ps                    +11.9 ps
capture_clk    +2,466.3 ps                 +14.4 ps
shift_clk3     +2,470.9 ps                 +3.1 ps
=============  ==========================  ===========================

The hold miss against the margin is in shift, and the same data path
carries func's setup at SS. The path already holds one hold cell
(``hold4007``, HB2xp67), which takes 34.1 ps at SS for 17.2 ps at FF. The
hold repair keeps a setup margin of 10 ps, so it had 18.7 ps of setup to
spend at SS, less than such a cell's SS delay; it therefore added none.
That is an inference from these figures, not a trace of the resizer's
choice. Sign-off passes there in T27.

6 Timing views, one corner a session
====================================

The slice's views are written one corner a session, from an SDC without a
driving cell on ``clk``, as the tool notes now require. The fast view's
clock-to-output is its own: at ``stat_active`` and the smallest load of
the table, S17's views give 291.1 ps (SS), 213.2 ps (TT) and 168.9 ps
(FF) for a rising output.

7 Project checks
================

=====================  ======================================================
Check                  S17 and T28
=====================  ======================================================
Flat timing            FAIL: -6.9 ps (setup, func and mbist, SS) at
                       ``u_loader.record_address[5]``, 16 endpoints in all
                       sessions; hold +4.7 ps (capture, FF)
Scan flush, slice      8 of 8 chains, 0 bits wrong
Scan flush, top        8 of 8 chains, 0 bits wrong
Scan order             written for 8 chains
Four-state             RTL and netlists, 0 unknown outputs, ``test_clk`` at x, 0, 1
MBIST, netlists        slice and top, clean run and planted fault as expected
Scan enable spacing    3.750 ns at the closest switch, three seeds
Shift-group offsets    45.6 ps worst deviation (group 3, SS), limit 150 ps
Vt mix                 slice 8.5%, top 8.2% SLVT, limit 35%
Hold buffers           slice 4.39%, top 4.93% (1,200 cells), limit 10%
=====================  ======================================================

Flat timing takes the reference of the input budgets from the mean clock
arrival over every register of the block, the slices' included. At the
end of T28's tree stage the slices' registers stood +0.7 to +6.8 ps late
against their groups at SS (section 2), where T27's stood early, so the
flat mean lies later than the top's own mean on which the ECO repaired
the load stream inputs' setup. The setup that sign-off reads there,
+0.6 ps, leaves less than that difference. The slices' registers came out
late although the tree stage aims them at the groups' mean; S17's mean
register insertion is 169.5 ps at SS and 110.3 ps at FF (S16: 165.7 and
107.5), and the taps' delay buffers come in steps of about 9 ps. Why all
eight taps' errors fell on the late side in this run was not examined.

8 What was not run or not traced
================================

* DRC ran on the windows that sign-off drew, not on the whole die.
* The fetch window path's 29.6 ps loss from global route to extraction
  and its 43 ps of clock skew (section 1) were not repaired.
* Which step of the top's placement stage makes runs differ (section 4).
* The shift-group offsets' rise since T24 (37.4 ps) was not traced.
* Why the route stage's detailed routing put ``net3305`` on M8 under the
  M7 limit, and what causes DRT-1231, were not traced.
