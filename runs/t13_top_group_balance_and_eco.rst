.. ===========================================================================
.. t13_top_group_balance_and_eco.rst : T13 and the top's ECO stage (T14)
.. ===========================================================================

=====================================================================
T13 and T14: group balance in every mode, and an ECO stage at the top
=====================================================================

T13: one clk arrival at every group multiplexer
===============================================

T12's sign-off missed hold in capture mode by 101.3 ps, from the APB
registers into the core end of the bridge. Reading T12's routed database
with sign-off's SS parasitics (scratch scripts, not committed) gave the
cause. The tree builder had balanced clk's latency with delay buffers, 8 of
them between the clk port and the group multiplexers, which only clk
passes. clk reached the multiplexers' clk inputs at 147, 81, 80 and 47 ps
(groups 0 to 3), so the group balance after the multiplexers made group 0's
tree the shortest. In capture mode all four multiplexers take the capture
clock at once (212.5 ps at each), and the registers' mean arrivals came out
at 660, 711, 715 and 752 ps; the APB registers, tapped from group 0's tree,
at 651 ps, and the core end's in group 1 at 732 ps.

Run T13 is ``make top-final`` at 8 threads with the flow of commit 7b802ad
(the slice's databases of S10, the routed top's stages redone from the
power grid on). What changed, and what T13 measured:

==================================  ==================  ==================
Item                                T12                 T13
==================================  ==================  ==================
clk at the four multiplexers        147, 81, 80, 47 ps  49.3 ps at each
Group balance buffers               23                  12
Group insertion at slow (tree)      614 to 626 ps       534 to 542 ps
APB tap against its target          -30.3 ps            -2.9 ps (1 buffer)
Port registers given a clock        0                   8
buffer
Hold cells                          1,753 (9.75%)       1,674 (9.24%)
Router violations                   0                   0
==================================  ==================  ==================

The flow's constraints after the tree (``flow_tree.sdc``) also gained the
capture clock, apart from every clock that the multiplexers select instead
of it, and scan_in's budget on group 0's shift clock, with 25 ps more hold
asked of scan_in on both clocks. The power grid's M2-to-M7 stacks take V6
cuts at a 78 nm pitch (46 nm between cuts), and electrical repair splits
wires over 120 um.

T13's whole sign-off run (``make top-signoff``, 8 threads) ended SIGNOFF
FAIL on one item only, the pending row for DRC, under which nothing failed
any more; 26 checks passed, among them equiv, rtl, LVS, power (208.1 mW),
IR (0.71% VDD, 0.84% VSS) and the deck's 258 rules on 267 of 1,332
windows. The power and IR variants (``--only power,ir``) gave 0.72% at the
odd bump parity (208.1 mW) and 0.70 to 0.71% in shift at both parities
(199.3 mW, each slice counted at its functional 24.69 mW), and ``make
handoff`` ran whole on T13. Open:

==================================  ==================  ==================
Item                                T12                 T13
==================================  ==================  ==================
Setup, worst mode and corner        +8.7 ps             +13.8 ps
Hold, func at SS                    -15.1 ps, scan_in   -11.9 ps,
                                                        cycle_start
Hold, shift at SS                   -49.7 ps, scan_in   -22.0 ps, psel
Hold, capture at SS                 -101.3 ps, APB to   -29.1 ps, psel,
                                    core end            34 endpoints
Port skew                           45.7 ps             met
Clock slew at TT                    met (59.8 ps)       101 ps, 2 pins
Slew at repeater inputs             0.456 ns, 4 pins    0.336 ns, 4 pins
DRC                                 37,904 V6 markers   met
==================================  ==================  ==================

The hold misses left are from input ports, and from the loader into
spine 0 (-7.2 ps at SS). In the test modes the tester times the APB inputs
on group 0's clock, a budget that the flow's constraints do not name, so
repair never saw them. The clock slew is at
two spine flops that the tree builder clustered on a leaf whose buffer
stands 98 um away. The four repeater inputs end runs of 164 to 173 um in a
channel between slices, whose slew global routing's estimate had passed;
the flow's own extraction after routing shows them too (0.336 ns).

The project's own checks on T13's final databases: scan flush 8 of 8
chains (20,021 captured bits compared), the scan order hand-off, the
four-state run on the final netlists (no unknown output or clock), Vt mix
7.3% SLVT, hold-buffer area 9.24%, and shift-group offsets 145.5 ps worst
(group 3 at slow) against 150 ps, which is closer to the limit than T12's
80.0 ps; the cause is not yet traced. Flat timing fails: setup -22.0 ps in func at SS from
load_data into the loader, where sign-off on the slices' views reads
+13.8 ps on the same path. The port budget counts from the register
nearest the clock's mean arrival, and with the slices' own registers in
that mean the reference comes 36 ps later (536.3 ps against 500.5).
Its hold misses are -7.2 ps at SS in func and mbist from the loader into
spine 0, as sign-off shows, -9.2 ps at SS in capture, and -0.4 to -1.6 ps
at FF. In func and mbist the 24 scan inputs behind the lockup latches
stand unconstrained, as lockup_mission.sdc makes them; since commit
cf63ba9 the check accepts those and no other unconstrained endpoint (seen
on T13 in func at SS, with the rest of that run as before).

T14: an ECO stage on T13, not kept
==================================

Commit 30f0958 put an ECO stage between routing and the finish stage, and
run T14 took T13's routed database through it (``make top-final`` at 12
threads on a copy of T13's build folder, the route stage not redone). The
stage extracts the routed top in a session of its own, reads that
extraction with the flow's constraints and ``flow_eco.sdc`` (the tester's
input budgets on each group's shift clock and the capture clock, and 25 ps
more hold asked of the core and test inputs), and then:

* gives the clock sinks more than 50 um from their leaf buffer a buffer of
  their own: 3 leaves, 16 sinks;
* runs electrical repair on the extracted wires: 8 buffers;
* runs hold repair: 149 HB4xp67 cells, most on the load and APB inputs,
  with the hold at slow going from -55.6 to -4.4 ps under the 25 ps input
  margin;
* legalises (112 cells moved), routes the nets of new and moved cells
  globally, and every signal net again in detail.

Routed only over the changed nets' old wires, the first try stopped 13
minutes into detailed routing with DRT-1231 at the scan enable pin of a
flop beside the moved cells, whose net had kept its wires. The second
routed every signal net again on the kept global routes, and ended with no
router violation after 42 minutes. The flow's own extraction after the
finish stage then read:

==================================  ==================  ==================
Item (flow's extraction)            T13                 T14
==================================  ==================  ==================
Setup at slow                       +12.4 ps            -38.7 ps
Slew at repeater inputs             0.336 ns, 4 pins    0.533 ns, 5 pins
==================================  ==================  ==================

The hold cells that the 25 ps input margin called for cost setup once the
nets were routed again, and the new detailed routes lengthened the long
runs in the channel. T14 is worse than T13 and is not kept; its sign-off
run was stopped before it reported, and commit f3b0a1c takes the stage out
of the flow again. A next attempt would route only the changed nets and
their neighbours' nets, and ask no hold margin of inputs whose setup slack
is under the hold cell's delay.

Unfinished: the first whole run of ``make signoff``
===================================================

``make signoff THREADS=7 RECORD=--record`` started in a fresh clone of
commit d7398ef with an empty build folder. Its slice steps ran whole:
slice-final in 4,912 s, slice-signoff in 1,315 s with SIGNOFF PASS (26
checks passed, the lock not applicable outside the project's working
tree), and the shift-workload power and IR variant in 599 s. The figures
that it wrote to runs/signoff.csv equal the committed ones, so the slice
rebuilt from a clean checkout at 7 threads repeats S10's figures. It was
stopped in top-final, to give T14 the cores, so it is no whole run and
has no record row.
