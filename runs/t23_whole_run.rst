.. ===========================================================================
.. t23_whole_run.rst : T23, the whole run at commit e094f2d (in progress)
.. ===========================================================================

======================================
T23: the whole run at commit e094f2d
======================================

``make signoff RECORD=--record THREADS=12`` ran in T22's clone, moved to
commit e094f2d, over T22's build folder (see "S14 and T22: the whole run at
commit 94bfedb"). The stages are redone when their inputs' content
changes, and the only change to a stage's inputs since T22 is commit
a161d93 (M3 and M5 obstructed east of each row's last slice), which the
top's closure settings hold. Make therefore redid nothing of the slice and
nothing of the top up to placement, and redid the top from its tree stage
on. This record was written while the run's ECO stage was still routing,
so it gives no sign-off figure for the top; runs/signoff.csv still holds
T22's.

1 Slice
=======

The slice's sign-off ran again on S14's databases.

===========================  ==============================================
Step                         Result
===========================  ==============================================
slice-final                  nothing to redo (S14's databases)
slice-signoff                SIGNOFF PASS iseq_slice, 27 passed (811 s)
slice-signoff-shift          power and IR pass (515 s)
===========================  ==============================================

2 Top, to the ECO stage
=======================

The tree stage and its repair gave T22's figures: 853 hold cells, hold
+3.2/+3.6 ps at SS/FF after the tree's repair.

Global routing, from ``8_0_route.log``, against T22:

==========================  ===============  ===============
Figure                      T22              T23
==========================  ===============  ===============
M3 resources                498,528          486,902
M5 resources                386,395          377,100
Overflow                    0                0
Setup SS/FF before repair   +30.1/+191.9     +30.1/+191.9
Hold SS/FF before repair    -77.7/-120.5     -77.7/-120.5
Hold cells of the repair    1,004            1,004
Setup SS/FF after repair    +5.5/+192.8      +5.5/+192.8
Hold SS/FF after repair     +13.0/+4.3       +13.0/+4.3
==========================  ===============  ===============

Detailed routing took 1 h 20 min of wall time at 12 threads (peak 31.0 GB)
and left no violation (``8_route_drc.rpt`` empty) and no antenna
violation.

The ECO stage's first try, on the routed top's extracted wires
(``8_1_eco_1.log``)::

    Before the ECO
    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow          7.2        0.0       -8.8      -14.4
    fast        189.2        0.0       -3.4       -6.7
    ECO slew: 0 pins over 304 ps, 0 drivers resized
    After the ECO's repairs, before routing them
    slow          7.2        0.0       14.8        0.0
    fast        189.2        0.0        5.0        0.0

T22's ECO read two pins over 304 ps at this point and resized their
drivers, and ``wire3809/A`` still read 0.3265 ns at sign-off. With the
obstruction no pin of T23 stands within 5% of the limit on the extracted
wires. Whether sign-off's electrical check agrees is not read yet.

The first try stopped at DRT-1231 on the same pin as in T22,
``u_bus_register5.inst_data[211]$_DFF_P_/SE``, and the stage's retry was
routing when this record was written. The cause is still not traced.

3 Not in this run
=================

T23 has the hold cells and the tree of commit e094f2d. The smaller hold
cells (commit c28a290) and the removal of clock buffers without loads
(commit 5026552), both from run T23a, come after it; its hold-buffer share
is expected near T22's 10.31%, and its hand-off's model check is expected
to stop on the same buffer as T22's.
