.. ===========================================================================
.. t27_whole_run.rst : S16 and T27, the whole run at commit 2f2df51
.. ===========================================================================

===========================================
S16 and T27: the whole run at commit 2f2df51
===========================================

``make signoff RECORD=--record THREADS=12`` ran from a clean clone of
commit 2f2df51 into an empty build folder. As in T24, ``make slice-place``
ran first and ``make top-place`` beside the run's slice steps, both at 12
threads. The flow and constraints are those of commit f129b13, so the run
repeats T25 from the sources with T26's ECO. Results, from
``build/signoff.log`` and each step's output:

===========================  ===========================================================
Step                         Result
===========================  ===========================================================
slice-final                  routed, 2,960 s
slice-signoff                SIGNOFF PASS iseq_slice, 27 passed (754 s)
slice-signoff-shift          power and IR pass (482 s)
top-final                    routed, no router violation, 8,619 s; the ECO routed in
                             one try
top-signoff                  SIGNOFF PASS iseq_top, 29 passed (2,463 s)
top variants                 power and IR pass: odd parity 423 s, shift 403 s, shift
                             at the odd parity 414 s
checks-final                 every check passes (2,864 s)
handoff                      every view and report built, model checks pass (247 s)
===========================  ===========================================================

This is the first whole run in which both levels read SIGNOFF PASS and
every project check passes.

1 Slice (S16)
=============

The slice rebuilt from its sources to S15's cell count and area: 25,093
cells, 3,019.9 um2, 9.2% SLVT. Sign-off's figures (runs/signoff.csv):
setup +14.4 ps, hold +11.5 ps (S15: +13.5 and +11.6), power 24.69 mW.
Its wire length is 231,429 um, 8 um less than S15's, so the two routes
are not identical although no slice input changed between them. Which
step differs was not traced. S11, S13 and S14 also read +14.4 ps.

2 Top (T27), stage by stage
===========================

Figures in ps, SS / FF, from the stage logs:

===============================  ==============  ==============  ====================
Stage                            Setup           Hold            Hold cells added
===============================  ==============  ==============  ====================
Clock tree, after repair         +16.3 / +94.8   +8.2 / +4.3     470
Global route, before repair      +19.5 / +200.8  -28.2 / -71.8
Global route, after repair       +2.5 / +190.4   +18.2 / +4.3    933
Before the ECO (extracted)       +16.8 / +197.6  -11.7 / -17.3
After the ECO's hold repair      +18.1 / +197.6  +7.5 / +2.8     200
Finish (extracted)               +19.8 / +197.5  +7.0 / +4.8
===============================  ==============  ==============  ====================

Global route had no overflow (6.09% of capacity used). Detailed routing
took 74 minutes at 12 threads (peak 29.6 GB). At the end of the tree
stage the slices' clock pins, with each slice's insertion added, stood
-8.5 to -1.4 ps from their groups' registers at SS and -3.9 to +3.1 ps
at FF (``7_1_tree.log``), as in T25.

The ECO read the test-mode input budgets from both references, as in T26.
Its hold repair stopped at +2.8 ps at FF with "Unable to repair all hold
checks within margin" (RSZ-0064) at ``u_loader.record_address[3]``, where
its margin is 5 ps. The stage counts 200 new cells, while the resizer's
RSZ-0032 line reads "Inserted 1 hold buffers", so that line is not a count
of the cells added. The ECO's detailed routing finished in one try in 40
minutes: DRT-1231, which had stopped the first try of every ECO since T22,
did not occur. Its cause is still not known, so the retry stays in the
stage.

3 Sign-off of the top
=====================

Sign-off reads SIGNOFF PASS iseq_top with 29 checks passed. The worst
items, from its report:

==========================  ===========================================================
Item                        T27
==========================  ===========================================================
Setup, func, SS             +22.64 ps, ``load_valid`` to ``u_loader.record_address[5]``
Hold, capture, FF           +3.87 ps, ``pwdata[0]`` to ``u_apb_bridge.held_write_data[0]``
Hold, shift, FF             +4.83 ps, ``u_apb_bridge.response_data[5]`` to ``[6]/SI``
Slew                        0.2348 ns at ``wire3290/A`` (limit 0.32)
Port registers, clk, SS     29.3 ps (limit 44.4)
Power, workload             208.53 mW
IR drop, even parity        0.71% on VDD, 0.80% on VSS (limit 2.1%)
DRC                         clean on 267 of the die's 1,332 windows (258 rules)
LVS                         clean, traced to the cells' pins
==========================  ===========================================================

T25's one miss, hold at FF in shift from ``load_valid`` into
``u_loader.record_address[8]``, is met. The IR figures rest on the SRAM's
typical-only model and are estimates.

4 Project checks
================

=====================  ======================================================
Check                  S16 and T27
=====================  ======================================================
Flat timing            PASS: 4.8 ps worst slack (hold, func, FF), 16 checks
Scan flush, slice      8 of 8 chains, 0 bits wrong
Scan flush, top        8 of 8 chains, 20,021 captured bits compared, 0 wrong
Scan order             written for 8 chains
Four-state             RTL and netlists, 0 unknown outputs, ``test_clk`` at x, 0, 1
MBIST, netlists        slice and top, clean run and planted fault as expected
Scan enable spacing    3.750 ns at the closest switch, three seeds
Shift-group offsets    53.0 ps worst deviation (group 3, SS), limit 150 ps
Vt mix                 slice 9.2%, top 8.0% SLVT, limit 35%
Hold buffers           slice 4.37%, top 6.46% (1,603 cells), limit 10%
=====================  ======================================================

5 Release bars
==============

``signoff run --release`` ran at each level on this run's build folder at
commit 8a6d878, which adds documents and two probe targets to 2f2df51::

    SIGNOFF PASS iseq_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iseq_top: 30 passed; not applicable: lock, frozen, antenna, faults

CI passed 12 of 12 runs on a clean clone of the same commit under an
empty HOME, in about 29 minutes at 3 cores beside these two runs.

6 What was not run or not traced
================================

* DRC ran on the windows that sign-off drew (slice 36 of 153, top 267 of
  1,332), not on the whole die.

* The S15 to S16 difference in the slice's route was not traced.
* The shift-group offsets stay at 53 ps (T24: 37.4 ps), untraced.
* The ECO's hold repair stopped 2.2 ps short of its margin at
  ``u_loader.record_address[3]``. Sign-off still passes there, but the
  cause was not examined.
