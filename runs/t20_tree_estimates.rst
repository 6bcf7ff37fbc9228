.. ===========================================================================
.. t20_tree_estimates.rst : the top's tree against its extraction
.. ===========================================================================

=============================================
T20: the top's clock tree against extraction
=============================================

T19 missed flat timing because the slices' registers stood late against
the top's, hold at FF on the loader's inputs, and the shift-group offset
limit by 1.5 ps. All three trace back to the tree stage, which placed the
slice taps, the port registers and the groups on estimated parasitics.
T20 took T16's placed top (commit 4877a79, slice S11) through the tree
stage, its repair and global route with two versions of the tree stage:
T20a at commit 239d541 and T20b at commit 495abc1. Neither was routed.

1 Estimates against extraction
==============================

T19's final database was timed at SS with each clock wire setting in
turn, and with its extracted parasitics, in func with the flow's
constraints. The groups' figures are their registers' mean late arrival,
the pins' the slice clock pins' arrival, both in ps, and the loader figure
is its latest port register against the mean of all the top's registers.

==================  =============================  =============================  =======
Clock wires         Groups 0 to 3                  Slice pins 0 to 3              Loader
==================  =============================  =============================  =======
M5 (the flow's)     540.2  547.1  535.6  534.3     389.6  413.9  385.9  385.9     +25.5
M6                  513.1  516.1  504.2  500.4     371.5  385.1  375.2  371.7     +25.4
M7                  497.8  499.0  485.5  477.7     361.8  372.5  364.7  356.7     --
M6 across, M7 up    507.9  510.2  498.8  495.8     368.4  380.1  374.0  370.7     +29.2
M4 across, M7 up    532.1  539.5  530.5  533.3     393.6  416.6  392.8  396.8     +45.5
Extracted           511.0  511.9  496.9  485.1     387.3  396.1  370.7  362.1     +40.5
==================  =============================  =============================  =======

With M5's values the groups read 31 to 51 ps late and the slice pins 4 to
25 ps late, so the taps, aimed at the groups' estimated mean, left the
slices' registers late once extracted, and every path from a slice into a
bus register looked 24 ps shorter in hold than it was. M6's values came
within -2 to +15 ps of the groups and -16 to +10 ps of the pins. The tree
is still built on M5's values, since its buffering and the clock slew it
reached were judged on them, and every later estimate takes M6's. The
loader's lateness is set by its long leaf wires, which run across on M4
(4,349 um of the top's clock wiring is on M4, 460 um on M6), and no single
setting gives both it and the groups.

The slice's own insertion was measured on its routed database with its
extracted parasitics and the top's derates (``scripts/slice_insertion.tcl``):
a mean late arrival of 165.7 ps at SS (151.7 to 175.8) and 107.5 ps at FF
over its 2,217 register clock pins. The view's mean of its earliest and
latest clock tree path gives 163.4 ps. The 149.5 ps given in "T16: hold
cells, shift offsets and the flat reference" is the midpoint of early and
late arrival, a different measure, so the view's figure was not the cause.

2 Tree stage
============

Commit 239d541 changed the tree stage as follows:

- estimates after the tree builder on M6's values;
- slice pins driven ahead of their groups by the measured insertion;
- taps chosen by their error after the delay buffers that follow them,
  since a late tap keeps its error (T19's stood 7 to 26 ps late);
- leaf reach buffers beside their leaf, fed from its input, instead of
  below it;
- each shift clock buffered ahead of its multiplexer to within half a
  buffer of the latest (45.0, 20.8 and 65.5 ps early in T19, extracted);
- the APB tap kept off the slice taps' delay chains, after the first try
  of T20a tapped u_slice4's chain and brought that slice's pin 46 ps late.

Commit 495abc1 added taps for late port leaves: every leaf that clocks a
port register more than 10 ps after the clock's mean moves to a clone of
its group's gate beside it. T20b made seven such taps, one for the loader
(four leaves, 64 registers), three for bus register 3's leaves and three
for bus register 0's, each within -3.5 to +10.8 ps of the mean. The
commit's message says five; seven is right.

The tree stage's repair gave the following (SS and FF, ps).

============================  ================  ================  ================
After the tree's repair       T19 (e2d0dc0)     T20a (239d541)    T20b (495abc1)
============================  ================  ================  ================
Setup, SS / FF                -3.5 / +168.7     +16.7 / +82.4     +8.8 / +40.8
Hold, SS / FF                 +9.0 / +4.7       +16.5 / +3.6      +3.2 / +3.6
Port registers, SS            -21.9 to +26.3    -22.7 to +20.2    -22.7 to +19.4
Port registers, FF            -23.5 to +22.5    -12.1 to +12.1    -17.7 to +13.6
Slice pins against groups     --                -7.3 to +6.6      as T20a
Shift clocks at multiplexers  -66.0 to 0        -5.5 to +7.6      as T20a
Hold buffers                  874 (5.2%)        779 (4.7%)        851 (5.1%)
============================  ================  ================  ================

3 Global route
==============

=================================  =======================  =======================
Global route (SS / FF)             T20a                     T20b
=================================  =======================  =======================
Before repair, setup               +36.6 / +203.1           +30.1 / +191.9
Before repair, hold                -32.9 / -68.2            -77.7 / -120.5
Hold repair                        0 buffers, stopped at    1,007 buffers
                                   -24.1 ps (RSZ-0064)
After repair, setup                -0.6 / +193.3            +5.5 / +192.8
After repair, hold                 -10.2 / -24.4            +13.0 / +4.3
Port registers, SS                 -31.4 to +52.8           -33.4 to +31.9
Port registers, FF                 -17.4 to +44.8           -19.1 to +32.6
=================================  =======================  =======================

In T20a the first endpoint of the global route's hold repair was the
loader's ``record_address[3]``, which could not take delay without
breaking its setup at SS, and the repair inserted nothing. In T20b the
loader stands within the limits and hold is repaired, but with 1,007
buffers, against 323 in T19's global route.

Global routing's parasitics put the groups' mean at 533 to 557 ps at SS
in both, 32 to 44 ps later than the tree stage's M6 estimate, while T19's
extraction stood within 15 ps of that estimate. The route stage's hold
repair therefore sees the bus registers' capture clocks late and buys hold
that extraction would not ask for. That estimate was not changed in
either commit, so T20b's hold-buffer area at the end of routing is open:
at 5.1% after the tree and about 100 um2 more at global route, it would
stand near the 10% limit.

4 Not done
==========

- Neither version was routed on T16's placement. T20a's tree stage is the
  one that the whole run at commit 239d541 (S13 and T21) routed.
- The global route estimate of the clock nets, and with it the route
  stage's hold repair, was not calibrated against extraction.
- The shift offsets and flat timing were not measured on these databases.
