.. ===========================================================================
.. t24_whole_run.rst : S15 and T24, the whole run at commit ea35e1e
.. ===========================================================================

=============================================
S15 and T24: the whole run at commit ea35e1e
=============================================

``make signoff RECORD=--record THREADS=12`` ran from a clean clone of
commit ea35e1e into an empty build folder. As in T22, ``make slice-place``
ran first and ``make top-place`` beside the run's slice steps, both at 12
threads. Every stage ran from the sources, and every stage's inputs are
those of commit ea35e1e. The run has the smaller hold cells (commit
c28a290) and the tree stage's removal of clock buffers without loads
(commit 5026552), which no earlier whole run had.

Results, from ``build/signoff.log`` and each step's output (the step
summary read 3 of 10 steps failed):

===========================  ===========================================================
Step                         Result
===========================  ===========================================================
slice-final                  routed, 2,934 s
slice-signoff                SIGNOFF PASS iseq_slice, 27 passed (791 s)
slice-signoff-shift          power and IR pass (442 s)
top-final                    routed, no router violation, 7,538 s; the ECO stage's
                             first try stopped at DRT-1231, the retry routed clean
top-signoff                  SIGNOFF FAIL: 28 passed; electrical fails only on its
                             pending row ("nothing fails under the pending row
                             iseq_top:electrical: remove the row")
top variants                 power and IR pass: odd parity 515 s, shift 484 s, shift
                             at odd parity 463 s
checks-final                 13 of 14 pass; flat timing fails (-3.9 ps, hold at FF)
handoff                      failed in the whole run (see below); run again, it
                             passes (section 5)
===========================  ===========================================================

Every slack, slew, capacitance, clock and port-skew item of the top's
sign-off passes. The electrical row was removed from signoff/pending
after this run (commit b1d52eb), and ``make top-signoff RECORD=--record``
ran again on the same databases (8 threads): SIGNOFF PASS iseq_top, 29
checks passed, with the same figures. No earlier run record has a
SIGNOFF PASS for the top. That second sign-off emptied the top's sign-off folder while the
whole run's hand-off step was reading it, so the hand-off's top reports
failed for want of ``report.json`` and ``make handoff`` was run again
afterwards (section 5).

1 Slice (S15)
=============

The slice rebuilt from its sources to the same cell count and area as
S13 and S14: 25,093 cells, 3,019.9 um2, 9.2% SLVT. Sign-off's figures
(runs/signoff.csv): setup +13.5 ps, hold +11.6 ps (S14: +14.4 and +11.4),
power 24.69 mW, IR drop 0.103% on VDD and 0.126% on VSS against 0.3%,
port registers within 8.8 ps of the clock's mean against 44.4 ps. Its
wire length is 231,437 um, 2 um less than S14's.

2 Top (T24), stage by stage
===========================

The tree stage removed the one clock buffer that the late leaf taps had
left without loads, ``clkbuf_1_1__f_clonenet_2_u_bus_register3.clk``, as
on T22's placement in run T23a. Figures in ps, SS / FF, from the stage
logs:

===============================  ==============  ==============  ====================
Stage                            Setup           Hold            Hold cells added
===============================  ==============  ==============  ====================
Clock tree, after repair         +8.9 / +41.0    +7.1 / +3.6     961 (70.1 um2, 4.2%)
Global route, before repair      +26.7 / +189.3  -78.5 / -121.7
Global route, after repair       -2.5 / +188.3   +5.6 / +4.8     713
Before the ECO (extracted)       -5.5 / +188.6   -19.2 / -15.3
After the ECO's setup repair     +10.7 / +191.2  -19.2 / -15.3
After the ECO's hold repair      +10.7 / +191.2  +14.3 / +5.0    23
Finish (extracted)               +13.7 / +190.8  +18.5 / +5.1
===============================  ==============  ==============  ====================

T22, with HB1xp67 to HB4xp67 free, read +5.5 ps setup after global
route's repair; with HB1xp67 and HB2xp67 alone it read -2.5 ps (one
endpoint), as run T23a's trial had estimated. Extraction took setup to
-5.5 ps, and the ECO's setup repair, which resizes in place and adds no
cell, took it to +10.7 ps by resizing three cells (one upsized, two
swapped in Vt). Global route had no overflow, with 486,902 M3 and
377,100 M5 resources as in T23. Detailed routing took 55 minutes of wall
time at 12 threads (peak 28.3 GB) and left no violation and no antenna
violation. The ECO stage read no pin over 304 ps of slew on the extracted
wires, and sign-off's worst slew is 0.2485 ns at ``wire3790/A`` against
0.32 ns (T22: 0.3265 ns at ``wire3809/A``).

Sign-off's figures (runs/signoff.csv): setup +15.55 ps (``load_data[38]``
to ``u_loader.ready_q``), hold +4.67 ps, cell area 1,838.67 um2, power
208.23 mW, IR drop 0.71% on VDD and 0.81% on VSS at the even bump parity
against 2.1%; 0.72% at the odd parity, and 0.70% and 0.71% at the two
parities with the shift workload (199.36 mW). The port registers of
``clk`` lie within 36.4 ps of the clock's mean at SS against 44.4 ps.

3 The project's checks
======================

=====================  ======================================================
Check                  T24
=====================  ======================================================
Scan flush, slice      8 of 8 chains, 0 bits wrong
Scan flush, top        8 of 8 chains, 20,021 captured bits compared, 0 wrong
Four-state             RTL and netlists, 0 unknown outputs
MBIST on netlists      slice and top, clean run and planted fault as expected
Scan enable spacing    closest 3.750 ns in three seeds
Scan order             8 of 8 chains written
Shift-group offsets    37.4 ps worst deviation (group 0, SS), limit 150 ps
Vt mix                 slice 9.2%, top 7.0% SLVT, limit 35%
Hold buffers           slice 4.37%; top 8.52% (2,149 cells, 156.7 of 1,838.7
                       um2), limit 10% (T22: 10.31%)
Flat timing            FAIL: -3.9 ps worst, hold at FF, 30 failing endpoints
=====================  ======================================================

The hold-buffer check counts 2,149 hold cells on the final top, while the
stage logs report 961 inserted at the tree stage, 713 at global route and
23 in the ECO (1,697); the two counts were not reconciled in this run.

The probes named below were scratch scripts outside the repository: a copy
of the ECO stage's script stopped before its detailed routing, a views STA
session built from sign-off's own timing script, and a flat session built
on the flat check's set-up (``scripts/flat_setup.tcl``).

Flat timing, from ``build/checks/flat_timing.log``::

    mode     corner check      WNS ps       TNS ps  failing  worst endpoints (slack ps)
    func     slow   setup        12.1          0.0        0  12.1 u_loader.ready_q$_DFF_P_/D
    func     fast   hold         -2.5         -2.8        2  -2.5 u_spine0.fail[11]$_DFF_P_/D
    mbist    fast   hold         -2.5         -2.8        2  -2.5 u_spine0.fail[11]$_DFF_P_/D
    shift    fast   hold         -3.9        -40.6       18  -3.9 u_apb_bridge.held_address[0]$_DFFE_PP_/D
    capture  fast   hold         -2.5         -5.9        8  -2.5 u_spine0.fail[11]$_DFF_P_/D

The two worst endpoints against sign-off on the slices' views, hold at
FF:

====================================================  =====  =====  =====
Path                                                  Mode   Views  Flat
====================================================  =====  =====  =====
``paddr[2]`` to ``u_apb_bridge.held_address[0]``      shift  +8.8   -3.9
``u_slice4/bist_fail[5]`` to ``u_spine0.fail[11]``    func   +5.7   -2.5
====================================================  =====  =====  =====

A views session on sign-off's own database, parasitics and shift
constraints at FF (a probe, not a project check) gives the first path at
+8.8 ps, as sign-off does. Its input delay is referred to
``u_bus_register0.inst_data[173]``, the top register nearest the top's
own mean of ``shift_clk0`` (376.3 ps), and the data leave the port at
about 346 ps. In flat timing the reference is the register nearest the
mean over every register of the clock, the slices' included, and the
data leave at 334 ps. The capture clock (401.4 ps late, 20.1 ps of common
path) and the two HB2xp67 hold cells (34 ps) are the same in both to
within 1 ps. Nearly all of the 12.7 ps between the two slacks is
therefore the difference between the two references: on ``shift_clk0`` the mean over
every register lies about 12 ps before the top's own, so the registers
of slices 0 and 4 arrive earlier on average than the top's. Why they do
in shift mode, where the tree stage balances the slices' taps for
``clk``, was not traced. A second probe read the flat design of T24 in
shift mode at FF (the flat check's own set-up) and took the mean clock
arrival, midway between early and late, of each shift clock's registers
by level:

=============  =================  =================  =================
Clock          Top registers      First slice        Second slice
=============  =================  =================  =================
shift_clk0     779 at 376.3 ps    slice 0: 361.2 ps  slice 4: 360.3 ps
shift_clk1     741 at 365.8 ps    slice 1: 364.3 ps  slice 5: 364.1 ps
shift_clk2     804 at 382.8 ps    slice 2: 372.9 ps  slice 6: 372.9 ps
shift_clk3     770 at 377.4 ps    slice 3: 375.9 ps  slice 7: 374.2 ps
=============  =================  =================  =================

Each slice has 2,217 registers on its group's clock. Over group 0 the mean
is 363.1 ps, 13.2 ps before the top's own, in line with the two
references; group 2's slices sit 10 ps early, groups 1 and 3 within 4 ps.
T22 read 0.0 ps at its worst flat endpoint,
with HB4xp67 hold cells whose slack through them averaged 46 to 61 ps
(run T23a); with HB1xp67 and HB2xp67 the repair stops nearer the flow's
5 ps margin on the views, which leaves less room for this difference.

The second path starts inside slice 4, so no reference enters it; its 8.2
ps between the view's clock-to-output arc (153.0 ps at FF) and the
slice's netlist was not traced.

4 DRT-1231 in the ECO stage
===========================

The ECO's first detailed routing stopped, as in T22 and T23, at
``u_bus_register5.inst_data[211]$_DFF_P_/SE``, 30% into its first
iteration with 190 violations open (``8_1_eco_1.log``). A probe session
ran the ECO stage's script on this run's ``8_0_route.odb`` up to its
detailed routing and then ran the router's ``pin_access`` alone:

* The flop's neighbours within 2 um, fill included, are the same cells
  at the same places before the ECO and after its legalisation and fill:
  no new, resized or moved cell stands beside it.
* All five of its signal nets keep their wires; its scan enable net has
  17 pins, over the stage's limit of 8 for nets routed again beside new
  cells.
* The routed database holds one preferred access point for each of the
  flop's pins, SE included, as for its neighbours.
* ``pin_access`` alone on the same database finds access for every
  standard-cell pin (``#stdCellPinNoAp = 0``).

The pin's surroundings therefore do not explain the error, which the
router raises in its incremental routing and not in pin access. The
stage's retry, which routes the pin's nets again, routed clean in 35
minutes. The cause inside the router is not found.

5 Hand-off
==========

In the whole run the hand-off step passed the model checks of both
levels and the slice's reports, and failed at the top's reports only
because the second sign-off had emptied ``build/iseq_top/signoff``. Once
that sign-off had ended, ``make handoff THREADS=12`` ran again on the same
databases and passed every step:

* the top's model check, 33 of 33 arcs within 1% or 0.5 ps at SS, TT and
  FF (T22 stopped here on the clock buffer without loads, which the tree
  stage now removes);
* the slice's model check, 27 of 27 arcs;
* the reports of both levels, 48 timing rows and 8 IR rows at the top.

runs/t24_handoff_excerpt.txt holds the excerpt of the timing and IR
reports that ``make handoff`` writes.

6 Not in this run
=================

The slice's scan enable is still timed at the core clock. Flat timing's
hold misses are not repaired.
