.. ===========================================================================
.. release.rst : release 1.0 of the block
.. ===========================================================================

=======================
Soria-ISEQ release 1.0
=======================

Release 1.0 is the block as ``make signoff`` builds it from commit
8afc7fa, in the whole run recorded as T25. That run used T24's build
folder, whose content stamps kept every stage before the top's clock tree
(those stages' inputs are the same at ea35e1e and 8afc7fa), rebuilt the top
from its clock tree and signed off both levels again. Every figure below
comes from it. The earlier whole runs (S13 and T21 at commit 239d541, S14
and T22 at 94bfedb, S15 and T24 at ea35e1e) are superseded; their records
stay under runs/.

1 Status
========

The block is not signed off, so ``signoff run --release`` was not run at
either level. The slice is signed off (SIGNOFF PASS, 27 checks). The top's
sign-off reads SIGNOFF FAIL on one item, given in the following table,
and passes its 28 other checks: setup +22.66 ps, slew 0.2348 ns at worst
against 0.32 ns, DRC, LVS, equivalence, gate-level simulation, the bench,
power (208.53 mW) and IR (0.81% at the even bump parity, 0.72% at the
odd) among them.

=====================  =============================================  ==================
Check                  T25                                            Limit
=====================  =============================================  ==================
Sign-off hold at FF,   -0.071 ps at ``u_loader.record_address[8]``    0 ps
shift mode             from ``load_valid``, 1 of 10,212 endpoints
=====================  =============================================  ==================

Commit f129b13 has the ECO stage repair the test-mode input budgets to
sign-off's reference as well as to the flat one, which is the cause of
this miss (run record T25, section 4). Run T26 repeated the ECO stage at
that commit on T25's routed database, and its sign-off passes slack in
every mode and corner. Release 1.0 stays T25 until a whole run at
f129b13 or later repeats it.

Every project check passes on the final databases of both levels: flat
timing (4.1 ps worst slack), scan flush of every chain, memory BIST with a
planted fault, four-state, shift-group offsets (52.7 ps against 150), Vt
mix and hold-buffer area (top 6.42% against 10%).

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
README gives what is known of each.
