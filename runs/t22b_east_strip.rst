.. ===========================================================================
.. t22b_east_strip.rst : T22b, the runs of M3 at the die's east edge
.. ===========================================================================

==============================================
T22b: the runs of M3 at the die's east edge
==============================================

T22's routed top (``8_0_route.odb`` of the whole run at commit 94bfedb,
see "S14 and T22: the whole run at commit 94bfedb") read slew over the
limit at two repeater inputs before its ECO stage::

    wire3809/A                            320.00  341.90  -21.90 (VIOLATED)
    wire3808/A                            320.00  320.66   -0.66 (VIOLATED)

1 Cause
=======

The nets into them, ``net2261`` and ``net2113``, run between repeaters in
the north edge channel (y = 352 um) and the spine (y = 188 um). Their
global routing guides and their wires both take M3 in a column 0.876 um
wide at x = 356.82 um, the router's last column of cells at the die's east
edge (the die ends at 357.696 um; the other columns are 0.57 um wide)::

    net2261 guides: M2 326.04 351.69 357.696 352.26
                    M3 356.82 188.1  357.696 352.26
                    M2 349.98 188.1  357.696 188.67

That column lies inside the region east of the last north slice where the
top's closure sets the adjustment of M3 and M5 to 1.0 (the closure's
settings, "Global routing"), yet the router kept its M3 capacity: a whole
global route of the same database with every signal wire removed reports
11,626 more M3 resources and 9,295 more M5 resources without the
obstruction below than with it, and, without it, routes the same three nets, the two
above and ``net2213`` in the south row, on M3 in that column. 164 um of M3
(36 ohm/um) behind a BUFx6f gives 0.342 ns at the far end; M7 over the
slices has 12.5 ohm/um.

The ECO stage's new slew repair (commit f2c2f57) resized both drivers to
BUFx12f, which took its estimate at ``wire3809/A`` from 0.3419 to 0.3270 ns
on the extracted wire, short of the limit: the wire's resistance, not the
driver's, sets it.

2 Fix
=====

Commit a161d93 obstructs M3 and M5 east of each row's last slice, from the
slice's east edge to the die's edge and over the slice's height. No pin
stands there: the slices' pins are all on their north and south edges
(257 and 139 on M5, read from the abstract), and the top has none on its
east edge.

3 Run
=====

Both sessions read T22's ``8_0_route.odb``, removed every signal wire, and
ran ``global_route`` at 3 threads with the top's layer adjustments; the
first with the flow of commit 94bfedb, the second with commit a161d93's
closure settings. Neither wrote a database.

====================================  ==============================  ==============================
Figure                                94bfedb                         a161d93
====================================  ==============================  ==============================
Strip guides on M3 or M5, over 5 um   3 (net2261, net2113, net2213)   0
Those nets' vertical runs             M3 at x = 356.82 um             M7 at x = 349.98 to 354.54 um
M3 resources                          498,528                         486,902
M5 resources                          386,395                         377,100
Overflow                              0                               0
Routed nets                           13,291                          13,291
====================================  ==============================  ==============================

The fix is in the top's route and ECO stages from commit a161d93 on, and in
no whole run yet: T22's sign-off figures come from the flow without it.
