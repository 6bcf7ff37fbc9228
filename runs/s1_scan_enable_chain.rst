.. ===========================================================================
.. s1_scan_enable_chain.rst : slice placement lost 1.1 ns on the scan enable
.. ===========================================================================

=========================================
S1 and S2: scan enable buffered as chain
=========================================

The first placement of the slice (S1, 320-bit buffer) missed setup by 190 ps,
with every violating endpoint an SE pin of a scan flop. The flow SDC leaves
``scan_enable`` free and times it at the core clock, and timing-driven
placement buffered its 2,100 loads as one chain of 45 buffers, about 1.1 ns
late at the far end. The repair log of an earlier attempt showed the same
endpoint class::

    [INFO RSZ-0099] Repairing 1976 out of 1976 (100.00%) violating endpoints...
       0* | ... | -1186.310 | ... | u_decoder.inst_data\[14\]$_SDFFE_PP0P_/SE

A fanout limit of 16 on the scan enable, set in the flow's placement stage
and not in the SDC, made repair build a tree instead. S2 then met setup.

=====  =========  =======  =========
Run    WNS ps     TNS ns   Cells
=====  =========  =======  =========
S1     -190.4     -195.6   24,891
S2     +4.3       0        25,012
=====  =========  =======  =========

The scan enable stays the slice's worst path at placement (S5: +8.0 ps
through a seven-level buffer tree). It is static within a mode, and the
sign-off modes hold it by case analysis, so its functional-clock timing in
the flow is conservative. The top's group scan enables showed the same
chain (about 30 buffers, -5.4 ns in shift), which the top's placement stage
now removes before repair_design rebuilds them as trees.
