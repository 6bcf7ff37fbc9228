.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

============================
Soria-ISEQ integration notes
============================

Soria-ISEQ is delivered as one hard block, ``iseq_top``, with its eight slice
partitions already placed inside it. The chip carries 16 copies. These notes
give what the chip integrator needs around the block. The ports and their
behaviour are in the interface specification, and the sizes, clocking and
budgets are derived in the design specification.

The layout has not been built yet. Every outline, insertion delay and view
below is the plan's until the first routed run replaces it, and the views
listed in section 7 do not exist yet.

1 Outline and pins
==================

The block is planned at about 350 x 356 um (the design specification,
section 5.3). Its final outline follows the slice outline, which is fixed
after the first synthesis. The pins lie on three edges, as given in the
following table.

======  =========================================================  ============================================
Edge    Ports                                                      Faces
======  =========================================================  ============================================
West    clocks, resets, APB4, load stream, strobe and test ports   the die's load, strobe, APB and tester
                                                                   sources
North   ``inst0`` to ``inst3``, in slice order from west           the clusters fed by slices 0 to 3
South   ``inst4`` to ``inst7``, in slice order from west           the clusters fed by slices 4 to 7
East    none                                                       free to abut
======  =========================================================  ============================================

The instruction buses leave the block from the bus registers in its edge
channels, and their output budget assumes that the receiving cluster adjoins
the north or south edge. The west inputs are budgeted for sources across the
die. The east edge has no pins, so another block may abut it.

The block uses M1 to M7 for signals and M8 and M9 densely for power, so no
chip signal may be routed over it.

2 Supplies
==========

The block has one supply, VDD, and its ground, VSS, and no power domains. Its
supply pins are the M9 straps of both rails, which lie under every bump site
of the chip's 50 um checkerboard. The chip's VDD and VSS bumps land directly
on them, so no chip grid is needed between the bumps and the block. Because
straps of both rails lie under every site, the block is fed correctly
whichever parity of the checkerboard lies over its origin.

The block's static IR budget covers the whole drop from the bumps to every
cell (the design specification, section 6.1). Any drop in the package and
bumps is outside it.

3 Clocks
========

The block has three clock inputs on the west edge, mutually asynchronous, as
given in the design specification, section 4.1. The block needs no phase
relation between them. ``clk`` feeds the slices and the core logic of the
top, ``pclk`` the APB bridge, and ``test_clk`` the test control alone.

The expected insertion delay from the ``clk`` pin to a flop is 300 to 450 ps
at SS, an estimate that the first clock tree replaces. The block's Liberty
views carry the measured figure. They are written from constraints without
a driving cell on the clock port, so the chip's own clock driver is counted
once. The port budgets at the pins are given in the design specification,
section 7.3, and count from the mean clock arrival at the port registers.

``test_clk`` need not run in the functional modes. With ``test_mode`` low
the block runs from ``clk`` alone, from power-up, whatever ``test_clk`` does.

4 Modes and test access
=======================

``test_mode`` and ``mbist_mode`` are static. They select the mode as given in
the interface specification, section 2.2, and must not change while the core
runs. Timing treats them as constants in each mode, so they carry no budget
at the pins.

In the test modes the tester drives ``scan_enable`` on ``test_clk``. It
changes ``scan_enable`` only after the last shift or capture that it needs,
and waits 16 ``test_clk`` cycles before it relies on the new mode (the
interface specification, section 8.2). The divider that makes the 200 MHz
shift clock starts when ``test_mode`` is first sampled high, and the
``shift_phase`` output shows its phase. A tester should align its scan data
to ``shift_phase`` and not count ``test_clk`` edges from an assumed start.

``scan_out`` and ``shift_phase`` are low outside the test modes. The chains,
their lockup latches and the polarity of each position are given in the scan
chain order file (section 6).

5 Resets
========

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a synchronizer, and each may be
used alone, as given in the interface specification, section 7. The
clocks must run for a reset to take effect inside, because the flops are
reset synchronously. A pulse shorter than a clock period is still held
inside for two edges of the domain's clock after its release.

Memory contents and the slices' head registers are not reset. After power-up
the chip, or software, brings the block up in this order:

#. Assert ``rst_n`` and ``presetn`` with ``clk`` and ``pclk`` running, then
   release them.
#. Load the codebooks and streams over the load stream while every slice is
   disabled.
#. Write each slice's step count and then its enable over APB.
#. Send a ``cycle_start`` strobe.

A memory BIST run destroys the memory contents, so the memories must be
loaded again before streaming.

6 Scan chain order file
=======================

The scan chain order file lists, for each of the eight chains from
``scan_in[k]`` to ``scan_out[k]``, every scan flop in shift order, with its
shift group and whether the chain holds its bit true or inverted, and names
the lockup latches in each chain's heading. It is written from the routed
databases of both levels and traced through the netlists, so it states the
order that the layout has. ``make top-scan-order`` writes it as
``build/iseq_top/scan_order.txt``, with one line per flop giving the chain,
the position (0 nearest ``scan_in``), the instance (``u_sliceN/`` before a
slice flop), the cell, the shift group and the polarity at ``scan_out`` of
the value that the flop captured, and a heading for each chain with its
length and the positions of its lockup latches.

7 Hand-off views
================

The views delivered for chip integration are given in the following table.
None of them has been built yet. Each comes from the final routed database of
its level and is rebuilt by the Makefile from a clean checkout.

=========================  ===================================================  ==================
View                       Content                                              Status
=========================  ===================================================  ==================
GDS                        the block with its slices and macros, streamed       not built yet
                           with the platform's layer map
LEF                        outline, pins, obstructions and the M9 supply        not built yet
                           straps
Liberty                    one view per corner (SS and FF), each written in a   not built yet
                           session with that corner alone
Netlist                    final Verilog of the block and the slice, with       not built yet
                           scan
SPEF                       extracted parasitics per corner                      not built yet
SDC                        one file per mode (func, mbist, shift, capture)      not built yet
Scan chain order           the file of section 6                                not built yet
Timing and IR reports      per mode and corner, and per workload                not built yet
=========================  ===================================================  ==================
