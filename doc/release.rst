.. ===========================================================================
.. release.rst : release 1.0 of the block
.. ===========================================================================

=======================
Soria-ISEQ release 1.0
=======================

Release 1.0 is the block as ``make signoff`` builds it from commit
ea35e1e, in the whole run recorded as S15 for the slice and T24 for the
top, from a clean clone into an empty build folder. Every figure below
comes from that run. The documents that describe it landed after that
commit and change no stage's input. The earlier whole runs (S13 and T21 at
commit 239d541, S14 and T22 at 94bfedb) are superseded; their records stay
under runs/.

1 Status
========

The block is not signed off, so ``signoff run --release`` was not run at
either level. The slice is signed off (SIGNOFF PASS, 27 checks). The top's
sign-off passes every check's items: setup +15.55 ps and hold +4.67 ps over
every mode and corner, slew 0.2485 ns at worst against 0.32 ns, DRC, LVS,
equivalence, gate-level simulation, the bench, power (208.23 mW) and IR
(0.81% at the even bump parity, 0.72% at the odd) among them. In the whole
run it read SIGNOFF FAIL only because the pending row for electrical still
stood. With the row removed (commit b1d52eb), ``make top-signoff`` on the
same databases read SIGNOFF PASS iseq_top, 29 checks passed.

One of the project's own checks fails on the final databases and stops
the release, as given in the following table.

=====================  =============================================  ==================
Check                  T24                                            Limit
=====================  =============================================  ==================
Flat timing, hold at   -3.9 ps in shift at                            0 ps
FF                     ``u_apb_bridge.held_address[0]`` from
                       ``paddr[2]``; -2.5 ps in func, mbist and
                       capture at ``u_spine0.fail[11]``; 30
                       endpoints in all
=====================  =============================================  ==================

The other project checks pass on the final databases of both levels: scan
flush of every chain, memory BIST with a planted fault, four-state,
shift-group offsets (37.4 ps against 150), Vt mix and hold-buffer area
(top 8.52% against 10%).

2 Views
=======

``make handoff`` builds every view from a clean checkout of the release
commit, after ``make slice-final top-final``, into one folder per level.
The views are given in the following table.

=====================================  ==============================================
View                                   Under ``build/handoff/LEVEL/``
=====================================  ==============================================
Final database and GDS                 ``LEVEL.odb``, ``LEVEL.gds``
Abstract, pins and supply straps       ``LEVEL.lef``
Timing models at SS, TT and FF         ``LEVEL_slow.lib``, ``LEVEL_typical.lib``,
                                       ``LEVEL_fast.lib``
Models against flat timing             ``model_check.txt``
Netlists, without and with fill        ``LEVEL.v``, ``LEVEL_physical.v``
Parasitics (the kit's one corner)      ``LEVEL_nominal.spef``
Constraints of each mode               ``constraints/func.sdc``, ``mbist.sdc``,
                                       ``shift.sdc``, ``capture.sdc`` and the files
                                       that they source
Scan chain order                       ``scan_order.txt``
Timing reports, each mode at SS, FF    ``timing/``
IR reports, both workloads, parities   ``ir/``
=====================================  ==============================================

3 Open items
============

signoff/pending lists each open item with its figure and cause, and the
README gives what is known of each. The worst flat timing miss comes from
the difference between the port budgets' reference in flat timing and on
the slices' views in shift mode; the cause of the second, between one slice
output's view and its netlist, is not traced (run T24).
