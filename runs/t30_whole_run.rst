.. ===========================================================================
.. t30_whole_run.rst : T30a to T30c and T30p, the reset repairs laid out
.. ===========================================================================

=========================================================
T30a to T30c and T30p: the reset repairs laid out
=========================================================

The top's route stage stopped in T29b and T29c because detailed routing
left M8 on one net (``net3538``), above the top's signal layers, whatever
the routing layers and the obstructions around the net said. T30a made the
stage write its database before it stops, and read the net there. T30 is
the whole run with the cause removed.

1 How the runs were made
========================

Both runs used the clone and build folder of the T29 tries, at 12
threads, by ``make signoff RECORD=--record THREADS=12``:

==========  ========  ===================================================
Run         Commit    What changed in the top's flow
==========  ========  ===================================================
T30a        ddde49a   detailed routing with M8 as the router's top layer
                      and M8 obstructed over the whole die; a net above
                      M7 writes ``8_above_limit.odb`` and stops the stage
T30b        0f31346   M7 obstructed over the slices' side strips; the
                      whole-die M8 obstruction dropped
T30c        d230208   the ECO's incremental global route may end with
                      overflow; the ECO, finish and sign-off redone on
                      T30b's routed database
T30p        b20c5d5   a probe, outside ``make``: the tree, its repair and
                      global route with a buffer every 60 um along the
                      tree's wires, on the same placement, at 3 threads
==========  ========  ===================================================

As in T29, ``make signoff`` redoes a stage only when its inputs' content
changes. The slice's stages and views were built at 3462e0e and the top's
placement at 8001c44 in this clone; no later commit changed their inputs,
so both runs took them as built and redid the top from its tree stage on (T30c from its ECO stage on).
The slice's sign-off ran again in each (S18's database). This is not a
run from an empty build folder.

2 T30a: where the router steps onto M8
======================================

The tree stage gave the same database as T29c (same size, same global
route figures). Global route and its repair read as in T29b::

    Global route after repair
    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow        -15.4      -32.5       -0.9       -0.9
    fast        198.7        0.0      -38.9     -295.5

Detailed routing took 37 min 17 s and ended with no violation, and again
with two vias up from M7::

    Detailed routing between levels 2 and 8, M8 obstructed over the die, 0 guides above M7
    ...
         M7         2
    Total wire length on LAYER M8 = 0 um.
    Error: route.tcl, 78 Nets routed above M7 (database in 8_above_limit.odb): net3538

So with M8 inside the router's layers and obstructed over the whole die,
the router still put a wire on M8 and counted no short. The written
database shows the net (its wire, decoded by a probe script outside the
repository):

* ``net3538`` runs from ``wire3540`` (BUFx12, at x = 6.37 um, y = 226.26
  um, in the west edge channel beside ``u_slice0``) to ``wire2318`` in the
  spine;
* it takes M6 along the spine to x = 7.376 um, then M7 up that track from
  y = 186.96 to 225.316 um, then M8 from x = 7.376 to 7.056 um (0.32 um,
  which the router's summary rounds to 0 um), then M7 at x = 7.056 um to
  the driver's pin;
* ``u_slice0`` begins at x = 7.344 um, so the track at 7.376 um is 32 nm
  over the slice; the net's M7 guide spans x = 6.840 to 7.410 um, one
  global route cell that reaches over the slice's edge;
* the slice's abstract obstructs M6 over the whole height of its west and
  east side strips, 0 to 1.08 um from each edge, and leaves gaps between
  its M6 shapes elsewhere.

An M7 wire over a side strip therefore has no layer on which to step
sideways into the channel but M8, and the router, which takes the guide's
whole width, used M8 for the step. The run's record was read from the
stage's console output; the console file was overwritten by T30b before it
was copied, so only the lines above remain.

The fix (commit 0f31346) obstructs M7 over each side strip, read from the
slice's own M6 obstructions and drawn in by M7's minimum spacing, so that
the channel's last track stays legal. Both routers read the obstruction.
The whole-die M8 obstruction, which did not bind the router, is dropped;
the check after routing stays.

A trial routing of T30a's database in a scratch session, with the strips
obstructed and ``net3538`` unrouted, was stopped after its first pass
(142 violations, most on M1 and M2, which a fresh session without the
stage's steps also brings); it was not used to judge the fix.

3 T30b: routed without M8, stopped in the ECO
=============================================

At 0f31346 the tree and global route read::

    Global route
    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow         30.3        0.0      -87.5    -1102.1
    fast        190.1        0.0     -112.1   -13270.3
    Global route after repair
    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow          9.3        0.0        5.3        0.0
    fast        179.3        0.0      -33.2     -228.4

Detailed routing took 36 min 17 s over 58 passes and ended with no
violation, no via up from M7 and no wire on M8 (10,745 um on M7). The
route stage wrote its database.

On the extracted wires the ECO read::

    Before the ECO
    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow         -2.2       -2.2      -34.0     -662.4
    fast        211.6        0.0      -39.1    -1162.7

Its setup repair (one cell to another Vt) took setup to +11.9 ps; its hold
repair added cells until FF hold stood at -31.8 ps at
``u_loader.record_address[2]`` (RSZ-0064), with 113 new cells in all.
``make probe-eco-hold-bound`` on the routed database read why: at FF the
loader's register is clocked 388.4 ps after the edge and the input
budgets' reference (``u_spine1.slice_step_count[11]``) 299.8 ps, and the
leaf buffer ``clkbuf_leaf_4_u_bus_register3.clk`` takes 75.3 ps at FF and
77.0 ps at SS although its own net is 26 um long with 16 sinks: its input
is the far end of group 3's level of 122 um (228 um with a leaf reach
buffer) along the spine, a delay ruled by the wire. The setup path into
the same register from ``load_data[18]`` already carries four HB2xp67 hold
cells and has 14.3 ps at SS, so hold at FF cannot be bought on the data
path.

The ECO's incremental global route then stopped the stage::

    [ERROR GRT-0116] Global routing finished with congestion.

With top-final failed, each later step of ``make signoff`` began the ECO
again through make (the top's sign-off and hand-off steps stopped at the
same error), so the run ended with 7 of 10 steps failed; the slice's sign-off passed (S18's database, 27 checks).
Two fixes followed: the ECO's incremental route may end with overflow,
which detailed routing then resolves (commit d230208), and ``make
signoff`` no longer runs the later waves once a build step has failed
(commit 0d8ef72).

An earlier mistake cost run time: when T30a's top-final failed, its later
waves went on starting the route stage again in the same build folder, and
one of them was still routing when T30b began. It was found 43 minutes
into T30b and stopped; T30b's own route stage had read its inputs before
and ran to its end. That step's line in ``build/signoff.log`` was removed
by hand, so the log holds T30b's steps alone.

4 T30p: a buffer every 60 um along the tree
===========================================

The loader's clock is the tree's, so a probe ran the top's tree stage, its
repair and the route stage up to fill on T30b's placement, with the tree
builder told to place a buffer at least every 60 um along its wires
(``-distance_between_buffers 60``), at 3 threads beside T30c, and
stopped at fill::

    Global route
    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow         15.5        0.0      -53.8     -377.8
    fast        185.9        0.0      -94.5    -7188.1
    Global route after repair
    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow          8.0        0.0       10.9        0.0
    fast        193.9        0.0        0.1        0.0
    Cells 10550 (1796.5 um2), LVT 9968, SLVT 582 (5.5%), RVT 0

Against T30b, hold at FF after the repair rose from -33.2 to +0.1 ps with
463 fewer cells, and the groups' insertion at SS after the tree's repair
fell from 537.9-545.7 to 496.4-509.9 ps. Commit b20c5d5 makes it the top's
tree setting. It has not been routed or signed off; T30c was made without
it.

5 T30c: the ECO, finish and sign-off
====================================

At d230208 ``make signoff RECORD=--record THREADS=12`` took T30b's routed
database (its route stage's inputs were unchanged) and redid the ECO, the
finish and every sign-off step. The ECO repaired as in T30b (setup +10.3
ps at SS, hold -31.8 ps at FF at ``u_loader.record_address[2]``, 113 new
cells); its incremental global route now ended with a warning (GRT-0115).
Detailed routing stopped at DRT-1231 in the first two tries, on
``u_bus_register2.inst_data[176]``'s SE pin and on
``u_apb_bridge.response_data[27]``'s SI pin, and the third try routed
with no violation. The step log::

    PASS  slice-final                 1 s
    PASS  slice-signoff             622 s  SIGNOFF PASS iseq_slice: 27 passed; ...
    PASS  slice-signoff-shift       322 s  SIGNOFF PARTIAL iseq_slice (not signed off): 2 passed; ...
    PASS  top-final                3597 s
    FAIL  top-signoff              1167 s  SIGNOFF FAIL iseq_top (not signed off): 26 passed; failed: routing, slack, clocks; ...
    PASS  top-signoff-odd           276 s  SIGNOFF PARTIAL iseq_top (not signed off): 2 passed; ...
    FAIL  checks-final             1497 s
    PASS  top-signoff-shift         278 s  SIGNOFF PARTIAL iseq_top (not signed off): 2 passed; ...
    PASS  top-signoff-shift-odd     308 s  SIGNOFF PARTIAL iseq_top (not signed off): 2 passed; ...
    FAIL  handoff                    16 s
    3 of 10 steps failed

The power and IR variants passed: IR drop 0.86% at the odd bump parity
(208.73 mW), and 0.70% and 0.71% at the two parities with the shift
workload (199.53 mW). The hand-off step stopped at the top's scan
order file, for the reason given below.

The top's sign-off (``build/iseq_top/signoff.log``), in part::

    PASS  crossings    15 of 15 items passed, 56 s
    FAIL  slack        63 of 72 items passed, 71 s
            fail hold/func/FF: -0.032116 ns (at least 0), load_valid to u_loader.record_address[2]$_DFFE_PP_/D; 14 of 7073 endpoints miss, by 0.1806 ns in all
            fail hold/shift/SS: -0.001878 ns (at least 0), load_valid to u_loader.record_address[2]$_DFFE_PP_/D; 1 of 10230 endpoints miss, by 0.001878 ns in all
    FAIL  clocks       37 of 41 items passed, 203 s
            fail port_skew/func/FF/clk: 0.051935 ns (at most 0.044444), u_loader.write_data[16]$_DFF_P_/CLK at 0.3785, mean 0.3265; 56 of 2152 port registers over
    FAIL  routing      6 of 7 items passed, 270 s
            fail pending/*: nothing fails under the pending row iseq_top:routing: remove the row
    PASS  drc          3 of 3 items passed, 1162 s
    PASS  lvs          7 of 7 items passed, 385 s
    SIGNOFF FAIL iseq_top (not signed off): 26 passed; failed: routing, slack, clocks; ...

The nine slack items that fail are hold at TT and FF in func, mbist,
shift and capture and at SS in shift, all at the same endpoint; the four
clocks items are port skew for ``clk`` at TT and FF in func and mbist.
Setup passes in every mode and corner (worst +16.1 ps, func at SS). The
routing check's one failure is the pending row of T28 and T29: no wire
lies above M7 (0 um on M8 and M9, 10,748 um on M7), so that row goes.
Crossings pass, 15 of 15, with ``mbist_mode`` under its synchroniser
entry. The bench (all twelve runs, ``test=resets`` and
``test=registers`` among them), gate-level simulation (24 of 24),
coverage (99.6% of lines, 99.5% of branches), mutants (93.3%, 85.0% in
control), equivalence, DRC on 267 of 1,332 windows, LVS, power (208.73
mW) and IR drop (0.87%) pass. Recovery of ``rst_n`` and ``presetn`` is
met in every mode and corner (worst +821 ps, func at SS). The layout
picture is runs/t30c_top_routed.png.

The project's checks (``checks-final``) failed two of 14:

* ``flat_timing``: hold -37.4 ps in func at FF at
  ``u_loader.record_address[2]``, the sign-off miss seen across the
  hierarchy; and, in func, ``u_mbist_mode_sync.first_stage`` is listed as
  an unconstrained endpoint by OpenSTA's ``check_setup``, although
  sign-off's ``constrained`` check reads it as timed by the set_max_delay
  from ``mbist_mode``. Commit 7da3da3 counts an endpoint listed so as
  constrained when the timer finds a path delay check at it. Run by hand
  on T30c's netlists in func, the first stage was counted as bounded at
  both corners and no unconstrained endpoint was left; with the lockup
  latches' false path widened (the check's fault case) the unconstrained
  scan input ``u_loader.write_memory[2]``'s SI was still a problem. Run
  by hand in every mode, the check then read hold -37.4 ps at FF in func
  and mbist, -32.6 ps in shift and -35.6 ps in capture, all at
  ``u_loader.record_address[2]``, setup +2.4 ps at worst (func at SS,
  ``u_fetch.window[108]`` of the slices), and no other problem.
* ``scan_order_top`` wrote no chain: it found each slice flop's group by
  walking its clock up to a cell named after the group's gate, and
  ``u_slice4``'s tap took its clock from the gate's input net, which the
  group's balance buffers drive directly. Commit dd72648 let the walk
  stop at the group's multiplexer too; read again, that also passed a tap
  given group 2's enable (all 8 chains written). Commit 8321ebf takes the
  group at the multiplexer only when the last clock gate on the walk has
  that group's gate enable, and adds that case to ``make checks-faults``
  (``fault-top-scan-order-tap``). Run by hand on T30c's final netlists,
  the check then wrote all 8 chains; the top's scan flush still passed
  (20,153 captured bits compared, as in the run); with chain 3's lockup
  latch bypassed the order check failed (1 of 8 chains not written), and
  with the tap's wrong enable it failed (8 of 8). Matching a tap by its
  enable alone was tried first and rejected: groups 0 and 1 share one
  enable net.

The other checks passed: the scan flush of the slice's and the top's
chains, four-state simulation of the RTL and the netlists, memory BIST on
both levels' final netlists with its planted fault, scan enable spacing,
shift-group offsets (68.7 ps against 150), the Vt mix (top 5.4% SLVT) and
the hold cells' area (top 7.86%, 1,989 cells).

6 What was not run or not traced
================================

* ``make handoff`` stopped at the top's scan order file and was not run
  again after the check's mend, so T30c has no hand-off views or model
  checks.
* ``checks-final`` was not run again after the mend; the scan order
  check passed when run by hand, as given above.
* The tree setting of commit b20c5d5 was judged at global route only
  (T30p); it has not been detail-routed, extracted or signed off.
* Why detailed routing in the ECO stops at DRT-1231 on scan pins in its
  first tries is still not found.
