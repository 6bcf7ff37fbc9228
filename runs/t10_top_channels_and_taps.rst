.. ===========================================================================
.. t10_top_channels_and_taps.rst : hold at global route, LVS shorts, T10 to T12
.. ===========================================================================

=================================================================
T10 to T12: hold at global route, the LVS shorts and the new RTL
=================================================================

T10: T9 repeated, and what global route changes
===============================================

T10 is ``make top-final`` at commit f83476d (8 threads), the flow of T9. Its
clock-tree stage repeated T9 to the figure (setup +3.1 ps, hold -37.4 ps at
FF, 1,549 hold buffers), and its global route again took 2,617 hold buffers.
It was stopped in detailed routing once the causes below were found; it has
no sign-off run.

T9's clock-tree database was global-routed in a session of its own, without
repair (scratch script, not committed). 916 endpoints then missed hold at
FF, almost all from the slices into the bus registers::

    Startpoint: u_slice7 (clocked by clk)
    Endpoint:   u_bus_register7.inst_data[115]$_DFF_P_ (clocked by clk)
      u_slice7_clock_tap/GCLK (ICGx1)            slew 75.6 ps   207.4
      u_slice7/inst_data[115]                                   364.1
      wire2551/Y (BUFx16f, long wire)            97.5 ps        317.8
      u_bus_register7 ... /CLK                                  420.3
    -51.7   slack (VIOLATED)

Measured arrivals of clk (FF) moved as follows from the placement estimate
to global-route parasitics: slice 7's bus registers +71 ps, slice 7's clock
pin +16 ps, the other groups' bus registers 16 to 25 ps. On that clock path
a repair buffer in the channel west of slice 6 drove one in the channel east
of it, a wire that could only go round the slice's end, and its capacitance
grew from 22 fF in the estimate to 39 fF at global route. The slices' clock pins also
saw 158 ps of slew at SS from their ICGx1 taps.

The LVS shorts of T7
====================

T7's LVS found VDD shorted into slices 3 and 7 and a top net into slice 6.
Overlaying the top's own shapes on the slices' in T7's layout (KLayout,
scratch script) gave two causes:

* The M7 straps at offset 1.000 um crossed the side edges of slices 0, 3, 4
  and 7. The M2-to-M7 stacks of the channel rows beside them extended their
  M3, M5 and M6 pads, 0.544 um wide, up to 0.244 um into those slices (604
  pads a slice).
* The slice abstract was obstructed only over the slice's core, so its
  1.08 um side strips were open to the top router, which ran an M3 wire
  90 um long inside slice 6's west strip.

Commit 7cb5166 obstructs M1 to M6 over the whole slice, M6 but its straps,
and chooses the M7 offset (1.404 um) whose straps stand furthest from every
slice edge (52 nm).

T11: channels cleared, ICGx4 taps, new RTL
==========================================

T11 (commits ea39ebb to 47652b6) took the RTL with the slices' scan inputs
held by ``test_mode``, the new abstract and M7 offset, no rows or cells in
the channels beside the slices, and ICGx4 taps. Its first two tries stopped
in placement: with a blockage alone the channel rows' endcaps failed
``check_placement`` (9,632 cells), and then three repair buffers could not be
legalized within 100 rows. The third try removed those rows and widened the
legalizer's reach.

Its taps missed their targets by up to 27.6 ps (slices 2 and 6 early), the
clock-tree stage took 2,445 BUFx2 hold buffers (10.0% of cell area), and
global route stopped with RSZ-0060 after 3,011 more. There the worst miss
was -328.6 ps at group 2's gate enable (``gate_open`` of the sequencer on
test_clk against shift_clk2), after ``repair_design`` had rebuffered that
enable net. Global-routing T11 without repair showed the group-3 bus
registers still 55 ps later against their slices than in the placement
estimate: the top's global router left M6 and M7 over the slices full (its
capacity read 9 of 9 used over every slice), so the clock reached the north
and south edges only through the channels.

T12: taps with buffers ahead, hold delay cells
==============================================

T12 (commit 921a34b, 8 threads) restarted from T11's placement. Two
buffers went ahead of the taps of slices 2 and 6 and one ahead of slices 3
and 7, and hold repair could use the kit's HB delay cells.

==================================  ============  ============
Figure                              T11           T12
==================================  ============  ============
Taps, worst error from target       -27.6 ps      +26.2 ps
Clock trees: setup, hold at FF      +17.9, -7.1   +13.3, +4.9
Hold cells at the clock trees       2,445 BUFx2   892
Hold cells' share of cell area      10.0%         5.3%
Global route, before repair (FF)    -43.4 ps      -34.8 ps
Hold cells at global route          3,011, stop   77
Global route after repair           --            +3.1, +0.3
==================================  ============  ============

T12 was routed with no router violation (three passes) and its whole
sign-off run (``make top-signoff``) passed lock, size, design, placement,
grid, macros, corners, crossings, bench, coverage, mutants, gatesim,
exceptions, constrained, routing, sdc and goals. Equiv, rtl, structure,
rebuilt, parasitics, power, IR, LVS and levels passed too and failed only
on their pending rows, which had nothing left to excuse: the slices' scan
inputs now match the synthesized netlist, and LVS found no short. It
missed the following.

======================  ==============================================================
Check                   What failed (T12)
======================  ==============================================================
slack                   func and mbist setup -135.6 ps at SS on 8 paths from a lockup
                        latch to the next group's first scan flop; func and mbist hold
                        -15.1 ps at SS from ``scan_in[0]`` (11 endpoints); shift hold
                        -49.7 ps at SS from ``scan_in[2]`` into the APB registers (2);
                        capture hold -101.3 ps at SS from the APB registers into the
                        core end's synchronizers and registers (31 endpoints at SS,
                        70 at TT), and output hold -3.5 ps in capture on one bus bit
clocks                  port skew 45.7 ps against 44.4 on one bus register
                        (``u_bus_register1.inst_data[3]``, early); clock slew passed
electrical              slew 0.456 ns against 0.32 at 4 repeater inputs on long wires
drc                     37,904 V6.S.1-2-3 markers (45 nm between V6 cuts) in the
                        M2-to-M7 stacks of the rows, whose V6 cuts stand 34 nm apart;
                        the deck ran on 267 of 1,332 windows in 48 minutes
record                  no row for the top in runs/signoff.csv
======================  ==============================================================

==================================  ===============
Figure (T12)                        Value
==================================  ===============
Flow setup WNS, SS (extracted)      +7.3 ps
Top cells, fill and taps excluded   10,735
Hold cells                          1,753, 9.75% of cell area
SLVT share                          7.4%
Static IR drop, functional peak     0.72% at either bump parity
Router violations                   0
==================================  ===============

The project's own checks on T12's final netlists (``make -k
check-hold-buffers-top check-vt-mix-top check-scan-flush-top top-scan-order
check-flat-timing check-shift-offsets``) gave:

* hold-buffer area 9.75% (PASS), Vt mix 7.4% SLVT (PASS), scan order file
  written for 8 of 8 chains (PASS);
* shift-group offsets: worst deviation 80.0 ps at group 0 (SS), against
  150 ps (PASS);
* scan flush: 7 of 8 chains pass; chain 2 reads 0 where the check predicts 1
  at 2 capture bits of ``u_apb_bridge.apb_reset_seen``, whose next state
  depends on the APB release synchronizer outside the chains (FAIL, not yet
  diagnosed);
* flat timing: FAIL, worst -135.6 ps (the lockup path above, before its
  constraint), and capture hold -101.3 ps at SS on 289 endpoints into the
  APB bridge (``u_release_sync.first_stage`` and others), where the APB
  registers' clock came 192 ps before the core end's. The sign-off run
  shows the same capture miss (-101.3 ps at SS).

T12's sign-off run was repeated with the lockup paths constrained as false
in func and mbist (commit 8ee90e0). The 8 setup misses were gone; the hold
misses above remained, with the capture ones listed in full. A third whole
run (``signoff run signoff/iseq_top.toml``, commit ceff29b, with the pending
list of that commit) gave::

    SIGNOFF OPEN iseq_top (not signed off): 26 passed; open: drc, slack,
    clocks, electrical, record; not applicable: frozen, antenna, faults

with the same DRC count (37,904 V6.S.1-2-3 markers, 267 windows, 44
minutes).

T12e: an ECO on T12, not kept
=============================

T12e ran an ECO stage on T12's routed database (a script between routing
and the finish stage, in the working tree only, built from ``make
top-final`` with a scratch build folder). On the flow's extracted
parasitics and its own constraints it put an HB4xp67 delay cell ahead of
each chain's first flop, a BUFx2 ahead of the clock pins of the two port
registers more than 38.4 ps early (``u_bus_register0.inst_data[22]`` and
``u_bus_register1.inst_data[3]``), ran ``repair_design`` (9 buffers) and
``repair_timing -hold`` (54 hold cells), and replaced the 8,756 M6-M7 vias
of the rows' supply stacks by vias with 46 nm between cuts (6 cuts in the
same pads, where there were 8 at 34 nm).

Its first try routed incrementally over T12's wires and reached 171,542
router violations at 40% of the first pass; it was stopped. The second
removed every signal wire and routed the top again, and ended with no
router violation. The sign-off's slack, clocks and electrical checks on it
(``--only slack,clocks,electrical``) then gave:

================================  ==================  ==================
Item                              T12                 T12e
================================  ==================  ==================
Hold at the chains' first flops   -15.1, -49.7 ps     met
Port skew                         45.7 ps             met
Setup, func at SS                 met                 -50.3 ps, 8 paths
                                                      from load_data
Hold, capture at SS               -101.3 ps, 31       -104.4 ps, 40
Output hold, capture at FF        met                 -14.8 ps, 280
Clock slew at TT                  met                 103.2 ps, 8 pins
Slew at repeater inputs (SS)      0.456 ns, 4 pins    0.591 ns, 9 pins
================================  ==================  ==================

The hold cells that repair put on the ``load_data`` inputs (one HB4xp67 of
149 ps on a 6.9 fF net) cost their setup, and routing the whole top again
moved clock wires. T12e was worse than T12 on more checks than it mended,
so it was not kept, and the flow stays without an ECO stage. Its DRC was
not run, so the respaced vias are not yet shown to clear V6.S.1-2-3.

Power and IR variants on T12 (``--only power,ir``, even and odd bump
parity, functional peak and shift workload): 0.72% at the peak (208.2 mW)
and 0.70% in shift (199.4 mW), at both parities. Each slice counts with the
24.69 mW of its own functional run in both workloads, so the shift figure
is an upper bound. ``make handoff`` then ran whole on T12: LEF, Liberty for
SS, TT and FF (one corner a session), GDS, netlists, SPEF, constraints and
the scan order file.
