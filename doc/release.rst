.. ===========================================================================
.. release.rst : release 1.0 of the block
.. ===========================================================================

=======================
Soria-ISEQ release 1.0
=======================

Release 1.0 is the block as ``make signoff`` builds it from commit
239d541 (tag ``v1.0``), in the whole run recorded as S13 for the slice and
T21 for the top. Every figure below comes from that run. The documents that
describe it landed after that commit, and a later commit's flow builds a
different top, so the views are rebuilt from the tag.

1 Status
========

The block is not signed off, so ``signoff run --release`` was not run at
either level. The slice is signed off (SIGNOFF PASS, 27 checks). The top's
sign-off passes 26 checks, DRC, LVS, equivalence, gate-level simulation,
the bench, power (208.18 mW) and IR (0.82% at the even bump parity, 0.72%
at the odd) among them, and its clock checks' items all pass. Two remain
open and stop the release, as given in the following table.

=====================  =============================================  ==================
Check                  T21                                            Limit
=====================  =============================================  ==================
Top setup at SS        -7.5 ps, 7 endpoints from ``load_data`` into   0 ps
                       the loader, func and mbist
Top slew               0.3419 ns and 0.3206 ns at two repeater        0.32 ns
                       inputs in the east strip
=====================  =============================================  ==================

The project's own checks pass on the final databases of both levels, scan
flush, memory BIST with a planted fault, four-state, shift-group offsets
(54.4 ps against 150), Vt mix and hold-buffer area (9.38% against 10%)
among them, except flat timing, which misses setup by 12.8 ps on the same
loader inputs and hold by 1.3 ps at FF.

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
README gives the plan for each. The loader's input timing is the one cause
behind the top's setup and the flat timing, and commit 495abc1 addresses
it in the clock tree; it is routed in no run yet.
