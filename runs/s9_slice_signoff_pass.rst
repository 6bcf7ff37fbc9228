.. ===========================================================================
.. s9_slice_signoff_pass.rst : slice rebuilt from sources and signed off
.. ===========================================================================

==================================================
S9: the slice rebuilt from its sources, signed off
==================================================

S9 rebuilt the slice from an empty build folder at commit 4f92567, with
``make slice-final THREADS=8``, and ran the whole sign-off twice. Every
stage repeated run S8 to the figure (22,209 cells at synthesis, +8.0 ps at
placement, setup +8.5 ps and hold +11.4 ps in the flow's final report), so
the flow repeats exactly at a fixed thread count. Synthesis to placement took
9 minutes, the clock tree 2, routing 60 and the finish with GDS 6.

The first run (``make slice-signoff RECORD=--record``) passed every design
check and wrote the slice's figures to runs/signoff.csv, and failed only
because the pending row for the record had nothing left to excuse. With that
row removed, the second run (``make slice-signoff``) gave::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS iseq_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

The power now includes the 0.17 mW idle remainder of each of the six SRAMs
that the design specification counts, which S8 left out.

================================  ============  ============
Figure                            S8            S9
================================  ============  ============
Setup WNS, func and mbist, SS     +14.4 ps      +14.4 ps
Setup WNS, shift and capture, SS  +1,859 ps     +1,860 ps
Hold WNS, worst corner            +11.4 ps      +11.4 ps (FF)
Clock latency and skew, SS        172, 22 ps    172, 22 ps
Port skew                         8.8 ps        8.8 ps
Power, workload peak              23.67 mW      24.69 mW
Static IR drop                    0.126%        0.126% (0.80 mV)
Router violations, DRC markers    0, 0          0, 0
Coverage, lines and branches      --            99.1%, 99.0%
Mutants, all and control          --            93.3%, 90.0%
Verdict                           FAIL          PASS
================================  ============  ============

The SRAM figures rest on the kit's typical-only model and are estimates.

The shift-workload variant (``make slice-signoff-shift``, power and IR
only, on the same database) gave::

    PASS  ir           2 of 2 items passed, 502 s
    figures: power_mw=4.857

with a static drop of 0.020% (0.12 mV) against the slice's 0.3% share.
