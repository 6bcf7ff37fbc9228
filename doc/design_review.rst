.. ===========================================================================
.. design_review.rst : failing cases found in review and their fixes
.. ===========================================================================

========================
Soria-ISEQ design review
========================

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. They worked concrete cases through the plan
and reported only faults that they could show. Rows R1 to R10 come from the
review of the architecture plan, and rows R11 to R15 from a second review of
the revised plan. Rows R16 to R18 were found after layout by simulation of
short resets, and rows R19 to R23 come from a review of the revised reset
handshake against the requirements and the plan alone. The design
specification already includes every fix. The
failing cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 16 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Last passed
   * - R1
     - With refills of aligned 128-bit pairs decided on the registered
       occupancy and a two-cycle refill, a stream of 96-bit steps (header,
       one literal, three long indices) stalls every fifth cycle at 320 bits.
       Literal-heavy mixes reach 72%, and 288 bits gives 67%. The short steps
       of the workload never show it.
     - serious
     - SRAM A and SRAM B are read separately. Each slot that a step frees is
       read again in the same cycle, which is the rule "read when 64 bits
       will be free, counting reads in flight" with no slot ever free
       beforehand. The freed slots are derived per nibble and picked by a
       one-hot select at the pointer. ``BUFFER_BITS`` is 384.
     - bench runs ``test=lengths`` and ``test=literals``, each printing
       ``issue_rate_pct``
     - T32, S18
   * - R2
     - A strobe arrives mid-stream and the first step is four literals.
       Fetching the head again from the SRAMs puts the first instruction at
       the pins after 12 to 13 cycles.
     - serious
     - A head register is written by the loader with the first stream words
       and copied into the buffer on every strobe. Fetch resumes at the next
       word.
     - bench run ``test=strobes``, printing ``strobe_latency_cycles``
     - T32, S18
   * - R3
     - The bench goals read the workload run alone, whose short steps never
       stall and whose strobes never come mid-stream, so R1 and R2 would pass
       sign-off. Instructions per cycle would also read below 100% on a
       correct design with steps over 128 bits.
     - serious
     - ``issue_rate_pct`` is the cycles allowed over the cycles taken. The
       limits hold the minimum rate over all runs at 100% or more and the
       worst strobe latency at 12 cycles or fewer.
     - ``signoff`` bench check, reading both figures from every run
     - T32
   * - R4
     - After an odd number of APB accesses both handshake toggles are 1. A
       core reset alone clears the acknowledge, so the next write completes
       at once and is lost, or the core replays the last access on release.
       An APB reset alone makes the core perform a phantom access.
     - serious
     - Each reset is synchronized into the other domain, and both ends of the
       handshake stay in reset while either domain is in reset. An access in
       that time ends at once with ``pslverr`` and has no effect.
     - bench run ``test=resets``
     - T32, S18
   * - R5
     - With the test clock stopped, the inverted shift clocks of groups 2 and
       3 are high. Switching the group multiplexers to the capture clock
       gives those groups an edge while ``scan_enable`` is still spreading.
       After capture the first shift edge can belong to group 2 with the
       lockup latch from group 1 closed, so every chain unloads one stale
       bit.
     - serious
     - A clock gate follows each group multiplexer. A sequencer on
       ``test_clk`` closes all four gates with the clocks low, switches the
       multiplexers and reopens the gates starting with group 0.
     - bench run ``test=capture`` (edge order and counts at every switch),
       and the scan shift, capture and unload netlist simulation through
       every chain
     - T32
   * - R6
     - A slice reloaded after its stream ended issues the old head at the next
       strobe and then fetches the new stream in mid-step. A record into a
       streaming slice wins every SRAM cycle and stops its fetch for up to 512
       cycles.
     - serious
     - The loader writes only into a disabled slice. A record for an enabled
       slice waits with ``load_ready`` low and a status bit set. Every write
       to a head word also writes the head register.
     - bench run ``test=loader``
     - T32, S18
   * - R7
     - ``rst_n`` falls 300 ps before an edge with ``load_valid`` high. The
       registered ``load_ready`` is still 1 at that edge, so the source
       counts a word that the loader drops.
     - serious
     - Every ready output is gated by its domain's asynchronously asserted
       reset ahead of the pin.
     - bench run ``test=resets``
     - T32, S18
   * - R8
     - The SRAM Liberty charges each clock edge whether or not the macro
       reads, 3.03 mW per SRAM with a running clock. At about 1.6 W/mm2 and
       one feed point per bump, a sheet estimate gives 3.5% to 5.9% of drop
       in the top, well over its share.
     - serious
     - Each SRAM wrapper gates the macro clock when idle, and the power
       configuration adds the 0.17 mW idle remainder. M8 and M9 are used
       densely, each bump feeds the grid over its pad footprint, and the
       budget is split 0.3% to the slice and 2.1% to the top.
     - early IR run of the top grid at functional-peak power with both bump
       parities, recorded in the run records before closure
     - T32 and its odd-parity variant
   * - R9
     - The locked cell ceilings are twice the plan's estimates, so a slice of
       66,000 cells would pass the size check.
     - minor
     - No change. The setting is a ceiling against synthesis variation. The
       size itself is held by ``BUFFER_BITS`` and by the project's own count
       against the estimates.
     - cell count against the estimates in the README
     - T32, S18
   * - R10
     - A 350 um step on a 50 um bump checkerboard puts the origin of the next
       copy on a VSS bump.
     - minor
     - Straps of both rails lie under every bump site, and IR is analysed at
       both parities (with R8).
     - as R8
     - T32 and its odd-parity variant
   * - R11
     - A four-literal step at a 60-bit offset, after steps of 28 and 32 bits,
       hangs a 320-bit buffer when the whole step must be present before it
       issues.
     - serious
     - Long steps are gathered in 128-bit portions, each of which needs only
       its own bits present.
     - bench run ``test=lengths`` at all 16 nibble offsets, and this exact
       case in ``test=literals``
     - T32, S18
   * - R12
     - ``scan_enable`` reaches the flops before the group clocks stop. The
       tester lowers ``scan_enable`` at 4.0 ns and group 0 receives a
       functional edge at 5.0 ns.
     - serious
     - The sequencer drives the internal scan enable and changes it only
       while every gate is closed, after equal numbers of edges.
     - bench run ``test=capture``, the scan shift, capture and unload
       netlist simulation, and the scan enable spacing testbench
       (``make check-scan-enable-spacing``)
     - T32, CI ``scan_enable_spacing``
   * - R13
     - The functional clock passes through the sequencer's gates, whose state
       is undefined until ``test_clk`` has toggled.
     - serious
     - With ``test_mode`` low the multiplexers select ``clk`` and the gates
       are held open by logic that needs no ``test_clk`` edge.
     - bench run ``test=workload``, with ``test_clk`` static from power-up,
       and the four-state simulation
     - T32, CI ``four_state``
   * - R14
     - A short core reset lets a pending APB write take effect after the
       reset.
     - serious
     - The core end of the handshake stays in reset until the ``pclk`` end
       has been reset and has reported back, and the ``pclk`` end waits for
       the core end likewise.
     - bench run ``test=resets``, with ``rst_n`` low for 3 ns during a
       pending write
     - T32, S18
   * - R15
     - The scan ports run on a divided clock whose phase is not visible at
       the block boundary.
     - serious
     - The divider is held in reset while ``test_mode`` is low, and the
       ``shift_phase`` output shows the phase.
     - bench run ``test=shift``, checking ``shift_phase``
     - T32, S18
   * - R16
     - ``rst_n`` falls 100 ps after a ``clk`` edge and rises before the next
       one while every slice streams. The bus registers leave reset at the
       third edge, two register stages before the slices, and six of eight
       buses carry one instruction of the old stream.
     - serious
     - Each bus register holds its valid bit low until the slice's own
       reset register, one stage behind the spine's, has cleared the
       slice's outputs.
     - bench run ``test=resets``, five such pulses
     - T32
   * - R17
     - ``rst_n`` alone falls while an access waits for ``pready``.
       ``pready`` and ``pslverr`` rise at once, between ``pclk`` edges,
       through two gates of unbounded skew, so the master can take OKAY
       with stale ``prdata``.
     - serious
     - ``rst_n`` reaches the ``pclk`` end through a capture synchronizer
       and a two-flop synchronizer, and the core end clears its acknowledge
       only once the ``pclk`` end is in reset.
     - every bench run, which fails on any change of the pair off a rising
       ``pclk`` edge, and eight such accesses in ``test=registers``
     - T32
   * - R18
     - ``presetn`` falls in the ``clk`` cycle in which the core end performs
       a write of ``STEPS_3``. The write enable, cleared through the core
       end's reset synchronizer, falls inside the setup window of the 16
       register flops and can leave a mix of old and new bits.
     - serious
     - The write enable and the MBIST start pulse come from the perform
       flop alone.
     - ``make check-reset-write-enable``, STEPS_3, ``ENABLE`` and
       ``MBIST_CTRL`` writes
     - CI at 3e2772f
   * - R19
     - A read is performed, then ``rst_n`` falls before the acknowledge has
       crossed back. If the core end's response register were reset, the
       access would end with OKAY and zero data.
     - serious
     - The response register is loaded in the perform cycle and has no
       reset, and the specification says so.
     - bench run ``test=registers``, a read of ``ID`` met by a core reset
       at four times after its perform cycle, whose OKAY must carry the
       identification value
     - T32
   * - R20
     - An access performed before a core reset can still end with OKAY, and
       a disable so written stops a slice before the reset, so "ends with
       ``pslverr`` and has no effect" was false.
     - minor
     - Interface 7.3 and 7.4 give both outcomes.
     - bench run ``test=registers``, accepting either outcome
     - T32
   * - R21
     - After an odd number of accesses, a ``presetn`` pulse kept the
       ``pclk`` end in reset for some edges past the third, because the
       acknowledge was cleared only through the ``pclk`` end's release
       flag.
     - minor
     - ``presetn`` clears the acknowledge at the first rising ``clk`` edge
       after it falls, through a reset synchronizer of its own in the core
       domain. The ``pclk`` end then leaves reset at the third rising
       ``pclk`` edge after ``presetn`` rises, or at the fourth when that
       ``clk`` edge comes close to or after the first rising ``pclk`` edge
       after the rise, as interface 7.4 gives.
     - bench run ``test=resets``, release edge after each APB reset. The
       bench's ``presetn`` pulses last 11.5 ns or more, so only the third
       edge is run; the fourth-edge case is not simulated by the project.
     - T32
   * - R22
     - ``rst_n`` falls 50 ps before a ``clk`` edge. The reset path to the
       farthest bus register is longer, so that flop can still load a valid
       bit at that edge.
     - minor
     - The reset path is bounded to one core period, and interface 7.1
       states that an edge count from a reset pin can then come one edge
       later.
     - sign-off's timing of the reset path (``reset_bound``)
     - T32
   * - R23
     - With ``clk`` stopped across a release, the outcome depends on the
       acknowledge's parity, which the pins do not show.
     - minor
     - No change. ``clk`` must run at each release, as the integration
       notes require, and the interface gives the outcome with ``clk``
       stopped.
     - ``make probe-apb-reset-clock`` (not a pass or fail check)
     - not a pass or fail check

The last column names the run that last passed each covering test. S18
and T32 are the run of ``make signoff`` at commit cedf6b3
(runs/t31_whole_run.rst), in which both levels read SIGNOFF PASS; it took
the slice and the top's placement as built earlier in the same clone and
redid the top from its ECO stage on T31's routed database. In it every
bench run named above passed on the RTL and on the synthesized and final
netlists of its level, ``test=resets`` and ``test=registers`` among them,
and the top's goals check read an issue rate of 100% and a worst strobe
latency of 11 cycles over all runs. The scan shift, capture and unload
simulation passed all eight chains of S18's final netlist and of T32's
final netlist with the routed slices, with 20,153 captured bits compared.
The scan enable spacing testbench gave 3.750 ns at the closest switch in
three seeds, and the four-state run found no unknown output or clock on
T32's final netlists. Both also run on the RTL on every landing, as the
CI checks named. For R8 and R10, T32 gave 0.91% at the functional peak
and the even bump parity and 0.96% at the odd parity, and 0.70 and 0.71%
in shift at the two parities, against 2.1%, and S18 gave 0.16% at the
slice, against 0.3%. These IR figures rest on the SRAM's typical-only
model and are estimates. For R22, recovery of ``rst_n`` and ``presetn``
was met in every mode and corner (worst +817 ps). ``make
check-reset-write-enable`` (R18) last passed in CI at commit 3e2772f, 13
of 13 checks under an empty HOME. S16 and T27 (commit 2f2df51, release
1.0) passed every row up to R15 before the reset mends.
