.. ===========================================================================
.. t31_whole_run.rst : T31 and T32, the top with a bounded tree
.. ===========================================================================

=======================================================
T31 and T32: the top with a bounded tree, to sign-off
=======================================================

T30c failed the top's sign-off on hold and port skew at the loader, whose
leaf buffer hung from the far end of a 122 um level of group 3's tree.
Commit b20c5d5 bounds the tree builder's wires (a buffer at least every
60 um), judged at global route only (probe T30p). T31 is the whole run of
the top from its tree stage with that setting, T32 the run from the ECO
stage with the mends that T31 called for.

1 How the runs were made
========================

Both runs used the clone and build folder of T30, at 12 threads, by
``make signoff RECORD=--record THREADS=12``:

======  ========  =========================================================
Run     Commit    What changed
======  ========  =========================================================
T31     cb10f41   the top from its tree stage on, with the tree's buffer
                  distance of commit b20c5d5
T32     cedf6b3   the top from its ECO stage on, on T31's routed database:
                  the ECO's hold cells on a branch of the hold path
                  (``flow/iseq_top/hold_branch.tcl``), the scan order
                  walk's mends, and the pending rows that T31 left stale
======  ========  =========================================================

``make signoff`` redoes a stage only when its inputs' content changes. The
slice's stages and views were built at 3462e0e and the top's placement at
8001c44 in this clone; no later commit changed their inputs, so both runs
took them as built. The slice's sign-off ran again in each (S18's
database). This is not a run from an empty build folder.

2 T31: tree, global route and routing
=====================================

The tree stage and its repair took 6 minutes. After the tree's repair the
port registers of ``clk`` spread 27.3 ps at SS and 29.7 ps at FF from their
mean (limit 44.4), and the flow read::

    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow         12.0        0.0       10.9        0.0
    fast         94.7        0.0        4.2        0.0
    Hold buffers 517, 37.7 um2, 2.3% of cell area (limit 10%)

Global route and its repair::

    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow         16.0        0.0      -53.8     -393.1
    fast        186.3        0.0      -94.5    -7240.5
    Global route after repair
    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow          7.8        0.0       16.2        0.0
    fast        198.3        0.0       -1.1       -1.1
    Cells 10543 (1796.0 um2), LVT 9960, SLVT 583 (5.5%), RVT 0

against T30b's -33.2 ps of hold at FF after the repair. Detailed routing
took 42 minutes and ended with no violation, no via up from M7 and no wire
on M8 or M9 (10,732 um on M7).

3 T31: the ECO
==============

On the extracted wires::

    Before the ECO
    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow         -1.2       -1.2      -40.1     -762.5
    fast        194.9        0.0      -31.1     -859.4

The setup repair (4 cells to another Vt) took setup to +9.2 ps; the hold
repair left -6.7 ps at FF at ``u_loader.last_word`` (RSZ-0064); 151 new
cells and 4 resized in all. Detailed routing routed in the first try, with
no DRT-1231 stop. top-final took 4,615 s.

4 T31: sign-off
===============

The step log (``build/signoff.log``)::

    PASS  slice-final                 0 s
    PASS  slice-signoff             459 s  SIGNOFF PASS iseq_slice: 27 passed; ...
    PASS  slice-signoff-shift       308 s  SIGNOFF PARTIAL iseq_slice (not signed off): 2 passed; ...
    PASS  top-final                4615 s
    FAIL  top-signoff              1260 s  SIGNOFF FAIL iseq_top (not signed off): 27 passed; failed: clocks; open: slack; ...
    PASS  top-signoff-odd           286 s  SIGNOFF PARTIAL iseq_top (not signed off): 2 passed; ...
    FAIL  checks-final             1592 s
    PASS  top-signoff-shift         275 s  SIGNOFF PARTIAL iseq_top (not signed off): 2 passed; ...
    PASS  top-signoff-shift-odd     303 s  SIGNOFF PARTIAL iseq_top (not signed off): 2 passed; ...
    FAIL  handoff                    15 s
    3 of 10 steps failed

The top's sign-off, in part::

    OPEN  slack        71 of 72 items passed, 61 s
            fail hold/shift/FF: -0.004241 ns (at least 0), load_valid to u_loader.last_word$_SDFFE_PN0P_/D; 1 of 10231 endpoints miss, by 0.004241 ns in all [open: run T30c ...]
    FAIL  clocks       41 of 42 items passed, 194 s
            fail pending/*: nothing fails under the pending row iseq_top:clocks: remove the row

So one endpoint missed hold, by 4.2 ps, at FF in shift; every other slack
item passed (setup +14.5 ps at SS in func, hold +3.3 ps at FF in func).
Port skew for ``clk`` was met at every corner (30.2 ps at SS, 29.8 ps at
FF, against 44.4), and the clocks check failed only on the pending row
of T30c. Crossings (15 of 15), the bench, gate-level simulation (24 of
24), coverage, mutants, equivalence, DRC on 267 of 1,332 windows, LVS,
power (208.39 mW) and IR drop (0.91%; odd parity 0.96%, shift 0.70% and
0.71% at 199.47 mW) passed.

The miss: ``load_valid`` reaches ``u_loader.last_word`` through
``input1838``, ``_8139_`` (AND2), ``_8421_`` (OA211) and ``_8422_``
(AOI211). The same D pin takes ``load_data[41]``'s setup path, through
``_8421_``'s other inputs and two HB2xp67 hold cells, with +36.6 ps at SS
in func. ``repair_timing -hold`` puts its cells on the endpoint's own net,
whose driver carries that setup path, so it added none there; the branch
from ``load_valid`` into ``_8421_/C`` had over 100 ps of setup.

``checks-final`` failed one of 14 checks, the top's scan order file
(``scan_order_top``: a flop of ``u_slice0`` "clocked by group None");
flat timing passed with +1.1 ps (hold, shift, FF), and the scan flush of
both levels, four-state simulation, memory BIST on both netlists, scan
enable spacing, shift-group offsets (65.3 ps against 150), the Vt mix (top
5.5% SLVT) and the hold cells' area (top 6.47%) passed. The hand-off step
stopped at the scan order file.

5 Mends after T31
=================

Commit cedf6b3:

* ``flow/iseq_top/hold_branch.tcl``, run in the ECO after
  ``repair_timing -hold``: for each endpoint still under the 5 ps hold
  margin, the worst hold path is walked back from the endpoint and a chain
  of HB1xp67 goes in ahead of the first cell input whose setup slack
  covers the chain at SS (30 ps a cell) and the 10 ps setup margin; the
  chain's length is the shortfall over 9 ps a cell. Both delays come from
  HB1xp67 read on T31's final database in a scratch session (9.7 to 11.5
  ps at FF, 22.2 to 28.1 ps at SS). Tried there, outside ``make``: the
  flow's view had 14 endpoints under 5 ps, and the step as committed put
  in 15 cells, two of them ahead of ``_8421_/C`` for
  ``u_loader.last_word`` (setup at the pin +128.4 ps before). An earlier
  version of the step, which put cells in one at a time and read the
  endpoint after each, had read the same two cells there taking the
  flow's hold at ``u_loader.last_word`` from -8.6 to +7.4 ps. An edited
  net loses its extracted parasitics in that session, so the committed
  step reads every slack before its own edit and tries no cell that it
  would have to take out; a version that took cells out again left a net
  without its wire delay and read hold worse than before. The step's
  comment dates the stale worst-slack reading (-6.6 ns) to "run T31": it
  was seen in that scratch session on T31's final database.
* ``scripts/check_scan_flush_top.py``: the enable of a slice's tap is a
  copy of its group gate's enable buffered by timing repair, and was
  compared as a net; enables are now compared at the net that their
  buffers carry. Read again, the walk had also stopped at any cell whose
  name held ``u_test_control.u_groupN_gate.``, and the tree's buffers are
  named after the gate's clock input (``clkbuf_0_u_test_control.u_group1_gate.clk``),
  which lies ahead of the gate: slices 1 to 7 reached their group through
  such buffers, so their taps' enables were never checked, and run by hand
  on T31's final netlists the wrong-enable fault case passed. A gate is
  now only a clock gate named as the group's gate or as its clone. Run by
  hand on T31's netlists, the check passed with all 8 chains, the
  wrong-enable fault case failed (8 of 8 chains not written) and the
  bypassed-latch case failed (1 of 8).
* signoff/pending: the rows for the top's clocks and slack and for flat
  timing were taken out, since T31 met port skew and flat timing and the
  slack row's cause is mended above.

6 T32: the ECO again, and sign-off
===================================

At cedf6b3 ``make signoff RECORD=--record THREADS=12`` took T31's routed
database (the route stage's inputs were unchanged) and redid the ECO, the
finish and every sign-off step. The ECO read as in T31 up to its hold
repair, which again stopped at ``u_loader.last_word`` (RSZ-0064); the new
step then read::

    Hold branch: 2 HB1xp67_ASAP7_75t_L ahead of _8421_/C for u_loader.last_word$_SDFFE_PN0P_/D, setup at the pin 124.7 ps before
    Hold branch: 1 HB1xp67_ASAP7_75t_L ahead of u_loader.write_data[22]$_DFF_P_/D for u_loader.write_data[22]$_DFF_P_/D, setup at the pin 141.5 ps before
    Hold branch: 1 HB1xp67_ASAP7_75t_L ahead of _8172_/B for u_loader.record_address[0]$_DFFE_PP_/D, setup at the pin 69.2 ps before
    Hold branch: 1 HB1xp67_ASAP7_75t_L ahead of u_loader.record_address[5]$_DFFE_PP_/D for u_loader.record_address[5]$_DFFE_PP_/D, setup at the pin 60.3 ps before
    Hold branch: 1 HB1xp67_ASAP7_75t_L ahead of u_loader.remaining[1]$_DFFE_PP_/D for u_loader.remaining[1]$_DFFE_PP_/D, setup at the pin 56.0 ps before
    Hold branch: 5 endpoints under 5.0 ps, 6 cells added, 0 without a pin that takes them
    ECO: 157 new cells, 4 resized, 0 moved, 319 nets with new global routes
    After the ECO's repairs, before routing them
    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow          6.4        0.0       15.8        0.0
    fast        194.5        0.0        4.5        0.0

Detailed routing routed in the first try (no DRT-1231), with no wire above
M7 (10,734 um on M7). After the finish the flow read setup +15.7 ps at SS
and hold +5.0 ps at FF. top-final took 1,562 s. The step log::

    PASS  slice-final                 1 s
    PASS  slice-signoff             604 s  SIGNOFF PASS iseq_slice: 27 passed; ...
    PASS  slice-signoff-shift       325 s  SIGNOFF PARTIAL iseq_slice (not signed off): 2 passed; ...
    PASS  top-final                1562 s
    PASS  top-signoff              1289 s  SIGNOFF PASS iseq_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
    PASS  top-signoff-odd           286 s  SIGNOFF PARTIAL iseq_top (not signed off): 2 passed; ...
    PASS  checks-final             1650 s
    PASS  top-signoff-shift         293 s  SIGNOFF PARTIAL iseq_top (not signed off): 2 passed; ...
    PASS  top-signoff-shift-odd     284 s  SIGNOFF PARTIAL iseq_top (not signed off): 2 passed; ...
    FAIL  handoff                    48 s
    1 of 10 steps failed

Both levels read SIGNOFF PASS. The top's figures:

* setup +16.1 ps (func, SS, ``load_valid`` to
  ``u_loader.record_slice[0]``), hold +3.7 ps (shift, FF, ``load_data[2]``
  to ``u_loader.write_data[2]``); ``u_loader.last_word`` met at every
  corner; recovery of the resets +817 ps at worst;
* port skew for ``clk`` 30.2 ps at SS and 29.8 ps at FF (limit 44.4),
  clock slew 38.9 ps (limit 60), data slew 0.2419 ns (limit 0.32);
* crossings 15 of 15, the bench (all twelve runs), gate-level simulation
  24 of 24, coverage 99.6% of lines and 99.5% of branches, mutants 93.3%
  and 85.0% in control, the goals (issue rate 100%, strobe latency 11
  cycles at worst), equivalence, DRC on 267 of 1,332 windows and LVS;
* power 208.39 mW and IR drop 0.91% at the even bump parity, 0.96% at the
  odd; 199.47 mW and 0.70% and 0.71% with the shift workload (limit 2.1%).

The slice's sign-off (S18's database) read setup +2.39 ps, hold +11.7 ps,
24.70 mW and 0.157% IR drop. ``checks-final`` passed all 14 checks: flat
timing +2.4 ps (setup, func, SS), the scan order file (8 chains written),
the scan flush of both levels (20,153 captured bits compared at the top),
four-state simulation of the RTL and the netlists, memory BIST on both
final netlists with its planted fault, scan enable spacing (3.750 ns
closest, three seeds), shift-group offsets 65.8 ps (limit 150), Vt mix
(top 5.5% SLVT, slice 8.5%) and hold cells' area (top 6.47%, slice 4.39%).

The hand-off step stopped at the top's model check: two of the tree's
clones of the groups' clock gates, ``clone_1_u_test_control.u_group3_gate``
and ``clone_2_u_test_control.u_group0_gate``, drive nets with no sink and
no wire, so the SPEF has no parasitics for them, and the check counted
them as unannotated drivers. Commit 5641dfb lists a cell output that
drives nothing as unloaded, as an unread input port was; run by hand on
T32's views the check passed 33 of 33 arcs, and with a loaded clock net's
parasitics taken out of the SPEF it failed. The two clones are left in
the layout: each is an ICGx1 with a tie cell on SE, and nothing is clocked
by them.

7 Hand-off and release bars
===========================

At commit 5641dfb, ``make handoff THREADS=12`` on the run's build folder
built every view of both levels; the model checks passed 33 of 33 arcs at
the top and 27 of 27 at the slice, and the constraint and report checks
passed. The excerpt is runs/t32_handoff_excerpt.txt.

``signoff run --release`` was then run at each level on the same build
folder, into folders of their own (the slice at 3 threads, the top at 10,
side by side). Both read SIGNOFF PASS with the release bars applied::

    SIGNOFF PASS iseq_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iseq_top: 30 passed; not applicable: lock, frozen, antenna, faults

the record check among them (22 of 22 figures at the top, 20 of 20 at the
slice, against runs/signoff.csv as T32 wrote it).

8 What was not run or not traced
================================

* No run from an empty build folder was made at cedf6b3: the slice and
  the top's placement were taken as built at 3462e0e and 8001c44.
* The fourth-edge release of the ``pclk`` end after a short ``presetn``
  pulse (interface specification, section 7.4) is not simulated by the
  bench.
* Why the tree builder left two clones of the group gates without sinks
  was not traced; they are left in the layout.
* The ECO's DRT-1231 stops did not occur in T31 or T32; their cause is
  still not found.
