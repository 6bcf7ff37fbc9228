.. ===========================================================================
.. t1_top_placed.rst : first placement of the top on slice views
.. ===========================================================================

=============================
T1: top placed on slice views
=============================

The top was synthesized with the slices as black boxes and placed on an
abstract LEF and Liberty views of the placed slice (S4), one corner a
session. Because the slice had no clock tree, its clock pin presented 973 fF
and its output arcs leave out its internal clock delay, so every figure at
the slice boundary is an estimate.

The committed functional SDC could not drive the flow: with ``test_mode``
held at 0 by case analysis, every group clock gate has its enable held at 1,
and OpenSTA passes no clock edge through such a gate, leaving 5,879
endpoints unconstrained. T1 therefore used a scratch flow SDC that sets the
group multiplexer selects instead. The project's flow SDC of the top, written
since, leaves ``test_mode`` free and separates the core and test clocks as
logically exclusive groups. The sign-off SDCs keep ``test_mode`` by case
analysis, which sign-off times correctly.

Placement's timing repair had removed the shift and capture clock buffers
that the constraints name, and had chained each group scan enable through
about 30 buffers (-5.4 ns in shift). Both were fixed in the top's placement
stage (``dont_touch`` on the clock cells, scan-enable buffers removed before
repair_design).

==========================  ==================
Item                        T1
==========================  ==================
Die                         354.24 x 356.94 um
Top cells, placed           8,129 (1,510 um2)
SLVT share                  4.2%
Setup WNS (func, SS)        +64.5 ps
Hold (FF, ideal clocks)     -1.5 ps
Trial global route          0 overflow, +46.2 ps
Shift mode (ideal clocks)   +219.6 ps
Scan flops by group         765, 727, 796, 768
==========================  ==================

The worst setup path runs from ``load_valid`` to the loader's record address.
Not run: clock tree, hold repair, IR analysis and sign-off.
