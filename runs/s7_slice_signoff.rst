.. ===========================================================================
.. s7_slice_signoff.rst : slice clock tree, routing and first sign-off run
.. ===========================================================================

=======================================================
S6 and S7: slice clock tree, routing and first sign-off
=======================================================

S6 built the slice's clock tree on the placed database of S5 and repaired
setup and hold at both corners. Hold repair inserted 1,684 buffers, 4.14% of
the cell area (``make check-hold-buffers-slice``). The flow's report::

    Clock at slow registers  2217  insertion mean  198.5  min  185.4  max  211.9  spread  26.5 ps
    Clock at fast registers  2217  insertion mean  120.0  min  110.9  max  129.7  spread  18.8 ps
    corner  setup WNS  setup TNS   hold WNS   hold TNS
    slow         10.8        0.0       34.5        0.0
    fast        116.3        0.0       12.7        0.0

The first routing run (S6a) stopped itself at global route, because setup
read -75.0 ps against the stage's floor of -25 ps. Its congestion report
showed single-track vertical overflow in the centre column around x = 39 to
40 um, where the pointer, window and aligner nets and the clock trunk meet.
A later run of the routing stage passed global route and routed in detail:
12,468 violations after the first pass, 3,409 after the third, and none at
the end, with no antenna violations. Signal wire is 231 mm, none of it above
M6 (M2 43 mm, M3 99 mm, M4 34 mm, M5 52 mm, M6 3 mm).

S7 is the whole sign-off run on that routed slice and its GDS
(``make slice-signoff``). 24 checks passed, among them bench, coverage,
mutants, rtl, equiv, structure, crossings, placement, macros, grid, routing,
drc, lvs, power, ir, clocks, sdc, constrained and exceptions. These failed::

    fail setup/func/SS: -0.008133 ns (at least 0), u_fetch.buffer[2][49]$_DFFE_PP_/QN to
         u_stream_a.u_clock_gate.u_cell/ENA; 3 of 4884 endpoints miss, by 0.01633 ns in all
    fail slew/func/SS: 9 pins over; worst place4295/A 0.3498 ns (at most 0.32)
    fail final/test=shift: ... BENCH FAIL slice 0: wrong instruction at edge 202
    error run: runs/signoff.csv has no row for iseq_slice

The gate-level failure was the bench's: it judged instruction values in test
mode, where scan flops shift chain data. The bench now stops judging in and
after a test mode until a core reset, as the interface specification allows,
and sign-off's gatesim then passed 22 of 22 on the same netlists. The setup
miss (the refill decision into a stream SRAM's clock-gate enable, the S5
near-miss of +32 ps) and the nine slew misses after placement buffers are
left for an ECO on the routed database. The record check waits for a run
recorded with ``--record``.

================================  =======================================
Figure (S7, sign-off)             Value
================================  =======================================
Setup WNS, func and mbist, SS     -8.1 ps (3 endpoints)
Setup WNS, shift and capture, SS  +1,859 ps
Hold WNS, worst corner            +10.7 ps (FF)
Clock latency, skew, port skew    172 ps, 27 ps, 9.4 ps
Clock slew at registers (TT)      30.9 ps (limit 60)
Power, workload run               23.6 mW (SRAMs 15.1 mW)
Static IR drop                    0.126% (0.80 mV; the slice's share 0.3%)
Cells after synthesis             22,203
================================  =======================================

The SRAM power and timing rest on the kit's typical-only model and are
estimates. The routing stage was being rerun when this record was written,
so the databases in a build folder may be newer than S7.

S8 reran clock tree and routing with the repair margins raised to 30 ps of
setup and 40% of slew and capacitance, because long nets extracted about
25% more capacitance than global route estimated. Sign-off then passed every
design check: setup +14.4 ps in func and mbist at SS, hold +11.4 ps at FF,
no slew, capacitance or fanout miss, IR 0.126%, power 23.67 mW, 0 router
violations, DRC and LVS clean. Hold buffers are 1,811 cells, 4.4% of the
cell area. Only the record stays open, for a run with ``--record``.
