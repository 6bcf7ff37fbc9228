.. ===========================================================================
.. t5_top_clock_tree_repair.rst : diagnosis of the top's clock-tree repair
.. ===========================================================================

==============================================
T5: the top's clock-tree repair, diagnosed
==============================================

Run T4 stopped in setup repair at -1,317 ps once the shift clocks were
created. T5 is a set of scratch runs on the placed top of commit a0f0102,
with slice views written from the slice's clock-tree database (``7_cts.odb``)
with propagated clocks, that traced the cause. Each finding below changed
the flow, and the figures are the flow's estimates at placement parasitics.

Constraints read twice
======================

The stage read the flow constraints before the tree and again after it,
with the shift clocks, in one session. Reproduced in a scratch copy of the
stage, setup repair then started from paths launched on ``shift_clk3`` and
captured by the ``scan_out`` budget on ``clk``, although the two are
declared logically exclusive::

    Startpoint: u_slice7 (rising edge-triggered flip-flop clocked by shift_clk3)
    Endpoint: scan_out[7] (output port clocked by clk)
    -988.5   slack (VIOLATED)

A fresh session that read the same constraints once, or twice, on the saved
database gave -280.3 ps, with no path between the two clock families. Repair
therefore runs in a stage of its own (``cts_repair.tcl``) that reads the
constraints once.

Scan paths on clk
=================

With ``test_mode`` free, the flow timed the lockup latches on ``clk`` as
half-cycle paths (-280.3 ps, ``u_lockup_group1.g_bit[7]`` to
``u_bus_register6``), and ``scan_in`` against the APB registers' scan inputs
under the one-period bound of the clock crossing (-156.0 ps). Neither can
capture on ``clk``, because a group scan enable is high only with
``test_mode`` high, which keeps ``clk`` out of every group multiplexer.
Once the tree is built the flow constraints leave both to the shift clocks.
A first form of the exception named every scan input pin, and the timer then
spent over ten minutes spelling out path tags, so the exceptions now name
the 24 lockup latch outputs and the ``scan_in`` port.

Scan enable hold
================

Hold then read -400.9 ps at SS on the group scan enables, launched by the
sequencer at the root of ``test_clk`` (43 ps) and captured by flops 577 to
661 ps down the shift-clock trees. The sequencer changes the enable at least
1.5 ``test_clk`` periods after the last group edge, so the shift, capture and
flow constraints check its hold one ``test_clk`` period earlier. The new
testbench ``tests/scan_enable_spacing_tb.sv`` measures the spacing: 3.750 ns
at the closest over 1,940 to 1,982 switches in each of eight seeds, against
2.5 ns needed, and 1.250 ns with the enable moved one state early.

Slice insertion
===============

The taps placed each slice's clock pin 200 ps ahead of its group, a fixed
figure from the slice's flow report. The slice's SS view gives 90 to 132 ps
of clock tree path, and the timer sees the slice's registers through that
view, so the slices came out about 90 ps early and the bus registers missed
hold at FF by up to 56 ps. Taken from the view, the figure moved every slice
but slice 7 within 9 ps of its target, and hold TNS at FF went from -101.2 ns
to -17.5 ns. Slice 7 stayed at 345 ps against 428 ps, because the second
pass took a worse net than the first; the taps now run four passes and keep
the best net found.

=====================================  =============  =============
Figure (scratch, SS unless noted)      Before         After
=====================================  =============  =============
Setup WNS before repair                -988.5 ps      -35.8 ps
Hold WNS before repair                 -400.9 ps      -83.4 ps (FF)
Hold TNS before repair, FF             -402.2 ns      -17.5 ns
Hold endpoints within 15 ps, FF        --             3,373
Hold endpoints within 5 ps, FF         --             599
Hold buffers at a 15 ps margin         --             4,522 (17.0%)
=====================================  =============  =============

With a 15 ps hold margin, repair added 4,522 buffers, 17.0% of the top's
cell area against the 10% limit, because the 2,056 bus bits and their chain
hops lie between 5 and 15 ps. The top's hold margin is 5 ps, and its
routing stage repairs hold again on global-route parasitics.

The scratch runs used views from the slice before routing, so their figures
are estimates of the cause only. The run of the stage on the routed slice's
views follows in the run table.

T6: the stage on the routed slice's views
=========================================

T6 ran the tree and repair stages with the views of the routed slice
(``make top-cts``). The slice view gives 136 to 190 ps of clock tree path at
SS, so the slices were tapped 163 ps ahead of their groups, all eight within
17 ps of target. Repair began at -14.2 ps of setup and -428.9 ps of hold:
the paths from the ``pclk`` registers to the shift groups were still timed,
because the timer honoured only the first clock group command that names
``pclk``, the crossing's. False paths between ``pclk`` and the test clocks
replaced the group, and the stage then gave the following.

=====================================  ==========================
Figure (T6, flow estimate)             Value
=====================================  ==========================
Setup WNS, SS and FF                   +10.1 ps, +158.0 ps
Hold WNS, SS and FF                    +5.8 ps, +4.5 ps
Group insertion, SS                    530.1 to 540.3 ps
Group skew, SS                         43.2 to 88.1 ps
Port registers of clk from the mean    -36.7 to +18.9 ps (limit 44.4)
Hold buffers                           728 cells, 3.2% of cell area
=====================================  ==========================
