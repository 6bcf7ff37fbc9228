.. ===========================================================================
.. t2_test_mode_paths.rst : top placement lost 222 ps on the mode pin
.. ===========================================================================

======================================
T2 and T3: test_mode timed at the core
======================================

T2 placed the top with the project's own flow SDC in place of T1's scratch
one. Setup failed by 222 ps with a TNS of -269 ns. The worst paths started
at the static ``test_mode`` pin, which the flow SDC gave the west edge's
445 ps budget against ``clk``, and ran through the group scan enables to the
SE pins of about 3,000 scan flops::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: u_apb_bridge.prdata[28]$_DFFE_PP_
                          445.0  445.0 ^ input external delay
    ...
                                 918.3   data arrival time
                          888.9  888.9   max_delay
                                 -82.9   slack (VIOLATED)

Repair had chained the buffers of that net to meet the impossible budget,
and the slices' ``scan_enable`` pins showed the same (``u_slice7/scan_enable``
at -221.6 ps in the repair log).

The mode pins are static, and each sign-off mode holds them by case
analysis, so their timing at the core clock has no meaning. The flow SDC now
leaves paths from ``test_mode`` and ``mbist_mode`` untimed, with that reason
beside the exception; the sign-off SDCs are unchanged. T3 reran the top from
synthesis with it.

=====  =========  =========  =======  ======
Run    WNS ps     TNS ns     Hold ps  Cells
=====  =========  =========  =======  ======
T2     -222.0     -269.0     -6.4     8,202
T3     +5.4       0          -6.7     8,140
=====  =========  =========  =======  ======

Hold is at FF with ideal clocks and is repaired after the clock tree. The
group scan enables from the sequencer are timed against the shift clocks
once the tree exists, when the flow SDC creates them.
