.. ===========================================================================
.. t25_whole_run.rst : T25, flat timing's two hold misses at their causes
.. ===========================================================================

===================================================
T25: flat timing's two hold misses at their causes
===================================================

Run T24 left flat timing as the top's one open item: hold at FF missed by
-3.9 ps from ``paddr[2]`` into ``u_apb_bridge.held_address[0]`` in shift
mode and by -2.5 ps from ``u_slice4/bist_fail[5]`` into
``u_spine0.fail[11]``, where sign-off on the slices' views read +8.8 and
+5.7 ps. Both gaps were traced to their causes, the tree stage and the
constraints were changed (commits 3ed034c, b79e7fb and 8afc7fa), and the
top was rebuilt from its tree stage on T24's placement. The probes of
section 2 were scratch scripts outside the repository. The ratios of
section 1 come from a scratch script too, which is now committed as
``make probe-slice-view-ratio``; run on S15's routed slice after T26, it
gave the same table.

1 The slice view's clock-to-output arcs
=======================================

A slice-alone session at FF on S15's routed database and extracted
parasitics, with the view's clock and a 25 ps clock slew, gives the path
from ``clk`` to ``bist_fail[5]`` as 152.3 ps in the early analysis and
160.9 ps in the late one. The two differ only in the pin capacitances and
slews that each analysis takes (12.17 against 12.65 fF at the clock
input, for example). The view's table holds 159.8 ps at its smallest
load, the late figure: write_timing_model has one table for each arc and
fills it from the late analysis, while flat timing takes the early one
for hold. Over the slice's 273 outputs the ratio of early to late arrival
was:

======  ===============  ===============  =====================
Corner  Clock slew (ps)  Ratio, range     Late minus early (ps)
======  ===============  ===============  =====================
SS      44               0.927 to 0.950   15.0 to 24.8
TT      33               0.940 to 0.958   9.1 to 15.5
FF      25               0.943 to 0.959   6.8 to 12.8
======  ===============  ===============  =====================

The views' delay arcs now take an early derate of 0.88, the common 0.95
times the lowest ratio, in every sign-off mode and in the ECO stage
(``constraints/iseq_top/slice_view_derates.sdc``). Flat timing has no
slice cell and is not touched. On T24's routed database the derate took
the second path to -4.5 ps in the ECO's session before its repairs.

2 The slices' taps at FF
========================

T24's tree stage balanced each slice tap at SS alone. Its report at FF
(``7_1_tree.log``) put slices 0 and 4 12 ps before group 0's registers
and slices 2 and 6 9 ps before group 2's, which matches the flat design's
mean arrivals of T24's record. The kit's tables give the reason. At 20
ps of input slew at SS and 12 at FF, an LVT ICGx4 takes 0.51 to 0.54 of
its SS delay at FF and an LVT BUFx2 0.49 to 0.53, while the groups'
registers, behind longer tree wires, took 0.61 to 0.63. Flat timing
refers the test-mode port budgets to the register nearest the mean over
every register of the clock, and the slices hold 4,434 of group 0's
5,213, so that mean lay 13 ps before the top's own at FF.

The fix has three parts:

* The taps and the buffers ahead of them are SLVT (ICGx4 0.54 to 0.57,
  BUFx12f 0.59 to 0.60).
* A buffer ahead of a tap stays only if it brings the slice pin nearer
  both its SS and its FF target, the larger error counting.
* The slices and the APB test clock are tapped after the late leaf taps
  and the port register trims, which moved group 0's mean. In trial T25a
  (commit b79e7fb, tree stage only) slices 0 and 4 stood within 5.4 ps of
  their targets when tapped and 12 ps early at SS at the stage's end.

Slice clock pins against their group's registers at the end of the tree
stage, with each slice's measured insertion added, in ps (SS / FF):

=========  ===============  ===============  ===============
Slice      T24              T25a             T25
=========  ===============  ===============  ===============
0 and 4    -0.8 / -12.0     -11.9 / -10.0    -4.4 / -3.9
1 and 5    +4.3 / -3.8      -8.6 / -1.7      -8.6 / -1.7
2 and 6    -7.1 / -8.7      -1.4 / +3.1      -1.4 / +3.1
3          0.0 / -1.6       -0.2 / 0.0       -6.2 / +0.4
7          -4.6 / -5.1      -0.2 / +0.1      -6.2 / +0.5
=========  ===============  ===============  ===============

What the tree leaves is taken in by the ECO's hold repair. Its test-port
budgets (``flow_eco.sdc``) now count from the register nearest the flat
mean, each slice counted as its 2,217 registers at its clock pin's late
arrival plus its measured insertion, and ask that much more of hold as
the chosen register lies from that mean. On T24's routed database the
flat mean of ``shift_clk0`` so taken was 487.3 ps at FF against the top's
own 500.3 ps, as the flat check had found.

3 The run
=========

``make signoff RECORD=--record THREADS=12`` ran in a clone of commit
8afc7fa over a copy of T24's build folder, whose content stamps left
every stage before the top's clock tree as it was; the tree of trial T25a
was rebuilt by the same commit's tree stage just before. The slice's
sign-off ran again on S15's databases. Results, from ``build/signoff.log``:

===========================  ===========================================================
Step                         Result
===========================  ===========================================================
slice-signoff                SIGNOFF PASS iseq_slice, 27 passed (876 s)
slice-signoff-shift          power and IR pass (494 s)
top-final                    routed, no router violation, 10,763 s from the clock tree;
                             the ECO's first try stopped at DRT-1231, the retry routed
                             clean
top-signoff                  SIGNOFF FAIL: 28 passed, slack fails on one hold endpoint
top variants                 power and IR pass: odd parity 618 s, shift 632 s, shift at
                             the odd parity 550 s
checks-final                 14 of 14 pass, flat timing among them
handoff                      every view and report built, model checks pass (322 s)
===========================  ===========================================================

Figures in ps, SS / FF, from the stage logs:

===============================  ==============  ==============  ====================
Stage                            Setup           Hold            Hold cells added
===============================  ==============  ==============  ====================
Clock tree, after repair         +16.3 / +94.8   +8.2 / +4.3     470 (34.3 um2, 2.1%)
Global route, before repair      +19.4 / +200.8  -28.2 / -71.8
Global route, after repair       +3.9 / +192.2   +18.2 / +5.0    935
Before the ECO (extracted)       +20.6 / +194.3  -8.0 / -17.6
After the ECO's hold repair      +20.6 / +194.3  +12.4 / +5.0    186
Finish (extracted)               +20.4 / +194.4  +10.2 / +3.8
===============================  ==============  ==============  ====================

The tree stage added half of T24's hold cells (961). Counted by name on
each stage's database, the hold cells were 470, 1,405 and 1,591, which
agree with the logs; on T24's databases the same count gave 961, 2,062
and 2,149 against 961, 713 and 23 logged, which is not explained. Global
route had no overflow. Detailed routing took 78 minutes at 12 threads
(peak 26.3 GB), against 55 in T24. The ECO's first try stopped at
``u_loader.remaining[7]$_DFFE_PP_/SI`` with DRT-1231 in its second
optimization iteration, 34 minutes in; the retry routed that cell's nets
again and finished clean in 44 minutes.

The ECO's flat references, from ``8_1_eco_2.log``:

=============  ===================  ===================  =====================
Clock          Flat mean SS / FF    Top's own SS / FF    Register's distance
=============  ===================  ===================  =====================
capture_clk    676.5 / 512.2        671.0 / 508.0        2.3
shift_clk0     669.3 / 499.4        665.2 / 500.8        3.4
shift_clk1     1911.5 / 1734.8      1911.4 / 1733.7      3.5
shift_clk3     4401.2 / 4224.3      4394.7 / 4216.8      0.9
=============  ===================  ===================  =====================

On ``shift_clk0`` the two means now lie 1.4 ps apart at FF, against 13 ps
in T24.

4 Sign-off and the project's checks
===================================

Sign-off reads SIGNOFF FAIL iseq_top on slack alone::

    FAIL  slack        71 of 72 items passed, 98 s
            fail hold/shift/FF: -7.1e-05 ns (at least 0), load_valid to
            u_loader.record_address[8]$_DFFE_PP_/D; 1 of 10212 endpoints miss

For ``shift_clk3`` the top's own mean, from which sign-off counts the
test-mode budgets, lies 7.5 ps before the flat mean at FF, and the ECO had
repaired those budgets to the flat reference alone. Commit f129b13 has the
ECO repair them to both references. Its run, T26, starts from T25's routed
database at the ECO stage.

Every other figure passes: setup +22.66 ps (func, SS), hold +4.1 ps at
worst elsewhere (capture, FF), worst slew 0.2348 ns at ``wire3290/A``
against 0.32 ns, port registers of ``clk`` within 29.1 ps of the mean at
SS, cell area 1,808.78 um2, power 208.53 mW, IR drop 0.81% at the even
bump parity and 0.72% at the odd (0.70% and 0.71% with the shift workload
at 199.46 mW), DRC clean on the deck's 267 windows.

=====================  ======================================================
Check                  T25
=====================  ======================================================
Scan flush, slice      8 of 8 chains, 0 bits wrong
Scan flush, top        8 of 8 chains, 20,021 captured bits compared, 0 wrong
Four-state             RTL and netlists, 0 unknown outputs
MBIST on netlists      slice and top, clean run and planted fault as expected
Scan enable spacing    closest 3.750 ns in three seeds
Scan order             8 of 8 chains written
Shift-group offsets    52.7 ps worst deviation (group 3, SS), limit 150 ps
Vt mix                 slice 9.2%, top 8.0% SLVT, limit 35%
Hold buffers           slice 4.37%; top 6.42% (1,591 cells, 116.1 of 1,808.8
                       um2), limit 10% (T24: 8.52%)
Flat timing            PASS: 4.1 ps worst slack (hold, capture, FF)
=====================  ======================================================

Flat timing, from ``build/checks/flat_timing.log``::

    mode     corner check      WNS ps       TNS ps  failing  worst endpoints (slack ps)
    func     slow   setup        13.5          0.0        0  13.5 u_slice1/u_stream_a.u_clock_gate.u_cell/ENA
    func     fast   hold          4.9          0.0        0  4.9 u_apb_bridge.response_data[6]$_DFFE_PP_/SI
    shift    fast   hold          4.9          0.0        0  4.9 u_apb_bridge.response_data[6]$_DFFE_PP_/SI
    capture  slow   hold         10.2          0.0        0  10.2 u_spine0.slice_load_data[13]$_DFF_P_/D
    PASS flat_timing 4.1 ps worst slack (hold capture fast), 16 checks

The shift-group offsets grew from 37.4 to 52.7 ps; the shift clocks'
buffers ahead of their multiplexers are now BUFx12f in SLVT, balanced at
SS as before. This was not traced further.

5 Hand-off
==========

``make handoff`` built every view and report of both levels in the same
run. The timing models agree with flat timing of their own netlists on
every checked arc, 33 of 33 at the top and 27 of 27 at the slice, within
1% or 0.5 ps. runs/t25_handoff_excerpt.txt holds the excerpt of its
timing and IR reports, whose one failing line is sign-off's hold miss in
shift at FF.

6 Not run or not traced
=======================

* The ECO's fix of commit f129b13 has not yet passed sign-off. Its run,
  T26, repeats the ECO on T25's routed database; its first try stopped at
  DRT-1231 on the same pin as T25's, ``u_loader.remaining[7]$_DFFE_PP_/SI``,
  in its second optimization iteration, and the retry was running when
  this was written.
* The views' early derate of 0.88 is the slice's measured ratio at SS.
  At FF it is about 2% more pessimistic than the early analysis, which
  costs hold cells; a derate for each corner was not tried.
* The share by which the top's own views overstate its clock-to-output
  arcs for hold was not measured.
* The growth of the shift-group offsets from 37.4 to 52.7 ps was not
  traced.
