.. ===========================================================================
.. release.rst : release 1.0 of the block
.. ===========================================================================

=======================
Soria-ISEQ release 1.0
=======================

Release 1.0 is the block as ``make signoff`` builds it from commit
2f2df51, in the whole run recorded as S16 and T27. That run began from a
clean clone of the commit in an empty build folder, and every figure below
comes from it. The earlier whole runs (S13 and T21 at commit 239d541, S14
and T22 at 94bfedb, S15 and T24 at ea35e1e, and T25 at 8afc7fa) are
superseded; their records stay under runs/. The commits from 8a6d878 to
d649200 change documents and records and add two probe targets. Commit
0caea63 then changes the slice's flow constraints and the stage scripts;
its whole run (S17 and T28, runs/t28_whole_run.rst) signs off the slice
but not the top, which fails on one net routed on M8 and misses flat
timing by 6.9 ps. Release 1.0 therefore stays the block as commit
2f2df51 builds it; a later commit's ``make signoff`` does not rebuild
it exactly.

Commit cedf6b3 carries the reset mends of design review rows R16 to R18
and the flow changes that closed the top after them. Its run (S18 and
T32, runs/t31_whole_run.rst) reads SIGNOFF PASS at both levels, with
every variant and project check, but took the slice and the top's
placement as built earlier in the same clone, so it is not a release run
from an empty build folder. This document gives release 1.0; the README
gives the head's figures.

1 Status
========

Both levels are signed off. The results of the release run are given in
the following table.

=====================  ====================================================
Item                   S16 (slice) and T27 (top)
=====================  ====================================================
Sign-off, slice        SIGNOFF PASS, 27 checks; setup +14.4 ps, hold +11.5 ps
Sign-off, top          SIGNOFF PASS, 29 checks; setup +22.64 ps, hold
                       +3.87 ps, slew 0.2348 ns (limit 0.32 ns)
Power and IR, top      208.53 mW; 0.80% at the even bump parity, 0.72% at
                       the odd, 0.70% and 0.71% in shift (limit 2.1%)
Power and IR, slice    24.69 mW; 0.13% (limit 0.3%)
DRC and LVS            clean at both levels (DRC on sign-off's windows: 36 of
                       153 at the slice, 267 of 1,332 at the top)
Flat timing            4.8 ps worst slack
Project checks         every one passes: scan flush of every chain, memory
                       BIST with a planted fault, four-state, scan enable
                       spacing, shift-group offsets (53.0 ps, limit 150),
                       Vt mix, hold-buffer area (top 6.46%, limit 10%)
Hand-off               every view and report built; models against flat
                       timing 33 of 33 (top) and 27 of 27 (slice) arcs
=====================  ====================================================

``signoff run --release`` was run at each level at commit 8a6d878, whose
stage scripts, constraints and RTL are those of 2f2df51, on the release
run's build folder. Both read SIGNOFF PASS with the release bars applied:
iseq_slice with 28 checks passed and iseq_top with 30, the record check
among them. CI passed 12 of 12 runs at the same commit.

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

signoff/pending is empty. The README lists what remains open outside
sign-off, with its figures, and the integration notes, section 9, the
items that concern integration.
