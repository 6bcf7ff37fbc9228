.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

============================
Soria-ISEQ integration notes
============================

Soria-ISEQ is delivered as one hard block, ``iseq_top``, with its eight slice
partitions placed and routed inside it. The chip carries 16 copies. These
notes give what the chip team needs to place, supply, clock and test the
copies. The ports and their behaviour are specified in the interface
specification, and the sizes, clocking and budgets are derived in the design
specification.

Release 1.0 is the whole run of ``make signoff`` at commit 2f2df51, runs
S16 and T27, in which both levels are signed off (the release note). The
head, at commit cedf6b3, with the reset mends of the design review's rows
R16 to R18, is signed off at both levels in runs S18 and T32; the IR drop
and the open items below come from them. The other figures come
from the earlier whole run at commit 239d541, run T21 for the block and
run S13 for the slice, unless another run is named, and have not been
read again from T27, whose floorplan and pins are T21's and whose slice
has S13's cells and area, but whose tree stage and repairs differ from
T21's. Figures that were read from T21's final database after the run are
marked as such. The open items that concern integration are listed in
section 9.

1 Outline and origin
====================

The block measures 357.696 x 361.260 um (129,221 um2). Its origin is the
south-west corner of the outline, and the views describe it in orientation
R0, with the instruction buses on the north and south edges and the other
pins on the west edge. The slices stand in two rows inside it, as given in
the following table (T21).

===========  ===========  ============  ====================================
Slices       Orientation  Origin y um   Origin x um
===========  ===========  ============  ====================================
0 to 3       R0           188.730       7.344, 94.608, 181.872, 269.136
4 to 7       MX           9.990         7.344, 94.608, 181.872, 269.136
===========  ===========  ============  ====================================

Each slice is 81.216 x 162.540 um (S13). The spine between the rows is 16.2
um high, and the north and south edge channels are 9.99 um.

No chip wire may cross the block, because its abstract obstructs M1 to M9
over the whole outline. Inside it, signals are routed on M2 to M7 (7,622 um
on M7), and M8 and M9 carry power only.

2 Pins
======

All signal pins lie on the outline. The pins are counted by edge and
layer in the following table (T21).

=====  =====  =====  ============================================  ========================================
Edge   Layer  Pins   Ports                                         Span
=====  =====  =====  ============================================  ========================================
West   M4     180    clocks, resets, APB4, load stream, strobe     y = 164.784 to 216.336 um, 0.288 um
                     and test ports                                pitch
North  M5     1,028  ``inst0`` to ``inst3``                        x = 11.100 to 346.620 um
South  M5     1,028  ``inst4`` to ``inst7``                        x = 11.100 to 346.620 um
East   --     0      none                                          --
=====  =====  =====  ============================================  ========================================

The west pins are 0.192 um long on M4, and the bus pins 0.192 um long on
M5. The west pins stand in three groups, listed from north to south in the
following table. The centre group faces the spine.

=======  ===========================================================  ====================
Group    Ports, from north to south                                   y (um)
=======  ===========================================================  ====================
APB      ``pslverr``, ``pready``, ``prdata``, ``pprot``, ``pstrb``,   216.336 to 190.704
         ``pwdata``, ``pwrite``, ``penable``, ``psel``, ``paddr``,
         ``presetn``, ``pclk``
Centre   ``load_ready``, ``load_data``, ``load_valid``,               190.416 to 170.832
         ``cycle_start``, ``rst_n``, ``clk``
Test     ``test_clk``, ``test_mode``, ``scan_enable``,                170.544 to 164.784
         ``mbist_mode``, ``scan_in``, ``scan_out``, ``shift_phase``
=======  ===========================================================  ====================

Each bus leaves the edge beside its own slice, straight above or below the
slice's output pins, at a pitch of 0.288 um. Bit 0 is the westmost pin of a
bus and ``instK_valid`` stands east of bit 255. The buses take the x ranges
given in the following table (T21).

=========  =========  ======================
North      South      x (um)
=========  =========  ======================
``inst0``  ``inst4``  11.100 to 84.828
``inst1``  ``inst5``  98.364 to 172.092
``inst2``  ``inst6``  185.628 to 259.356
``inst3``  ``inst7``  272.892 to 346.620
=========  =========  ======================

The output budget of the buses assumes that each receiving cluster adjoins
the north or south edge, and the west inputs are budgeted for sources
across the die (section 4.3).

3 Supplies and bumps
====================

3.1 Supply straps
-----------------

The block has one supply, VDD, and its ground, VSS, with no power domain
and no power switch. Its supply pins are vertical M9 straps, 1.6 um wide,
which run from y = 1.071 to 360.189 um. Each rail has 66 straps on a 5.4 um
pitch, from x = 3.98 um (VDD) and x = 1.28 um (VSS) at their west edges, so
that the two rails alternate every 2.7 um. The M8 straps below them have the
same width and pitch. Any 16 um bump pad over the block therefore covers
straps of both rails, and the chip's bumps land on the M9 straps with no
chip grid between them.

3.2 Bump checkerboard and copy origins
--------------------------------------

The chip's VDD and VSS bumps alternate in a checkerboard at 50 um pitch.
Each copy's origin must lie on a bump site of that checkerboard. The IR
analysis places a bump at the origin and at every 50 um from it (64 sites
over the block, 32 of each rail), and feeds each from the M9 straps of its
rail under its 16 um pad. With even parity the bump at the origin is VDD,
and with odd parity it is VSS. A copy may have either rail at its origin,
because both parities were analysed. Because the outline is not a multiple of
50 um, two copies side by side, or one above the other, have origins at
least 400 um apart. A copy whose origin lies between bump sites is still fed,
since each pad covers straps of both rails, but its drop has not been
analysed.

3.3 Static IR drop
------------------

The drop is shared between the levels. The top grid, from the bumps to the
slices' M6 pins, may take 2.1% of the supply at the workload's power, and
each slice, from its pins to its cells, 0.3%. Static drop at SS (0.63 V) is
given in the following table for both workloads and both parities.

======  ================  ======  ======  ======  ========  ===========================
Level   Workload          Parity  VDD     VSS     Power     Run
======  ================  ======  ======  ======  ========  ===========================
Top     functional peak   even    0.75%   0.91%   208.4 mW  T32
Top     functional peak   odd     0.78%   0.96%   208.4 mW  T32, odd-parity variant
Top     shift             even    0.70%   0.70%   199.5 mW  T32, shift variant
Top     shift             odd     0.70%   0.71%   199.5 mW  T32, shift and odd variant
Slice   functional peak   --      0.12%   0.16%   24.70 mW  S18
Slice   shift             --      0.023%  0.030%  4.83 mW   S18, shift variant
======  ================  ======  ======  ======  ========  ===========================

The worst sum of the two levels is 1.12% (VSS, T32 at the odd parity and
S18), against 2.4%. The top's shift figures are an upper bound, because
each slice counts in them with its functional 24.70 mW. All these figures are
estimates (section 8). The drop in the package and the bumps lies outside
the block's budget and has not been measured.

4 Clocks
========

4.1 Clock pins
--------------

The block has three clock inputs on the west edge, mutually asynchronous,
with the periods given in the design specification, section 4.1. ``clk``
clocks the slices and the core logic of the top, ``pclk`` the APB end of the
bridge, and ``test_clk`` the divider and the scan sequencer. ``test_clk``
need not run in the functional modes, because with ``test_mode`` low the
block runs from ``clk`` alone, from power-up.

4.2 Insertion delay
-------------------

The delay from each clock pin to the registers that it reaches in the
functional mode is given in the following table, as the latest arrival with
the 5% late derate. The figures were read from T21's final database with its
extracted parasitics and the flow's constraints at SS and FF, and the
slice's internal tree from its routed database (S13).

==============================  ======  =======================  =======================
Sinks                           Count   SS min, mean, max (ps)   FF min, mean, max (ps)
==============================  ======  =======================  =======================
``clk``, top registers          3,024   452.9, 501.5, 545.4      275.8, 320.9, 359.8
``clk``, slice clock pins       8       328.3, 337.1, 343.8      199.6, 203.5, 207.3
Slice clock pin to registers    2,217   151.7, 165.7, 175.8      96.6, 107.5, 116.6
``pclk``, APB registers         70      96.4, 99.8, 103.4        54.8, 58.0, 61.1
==============================  ======  =======================  =======================

The slices' registers therefore see ``clk`` 480 to 520 ps after the pin at
SS and 296 to 324 ps at FF, with the top's registers. Sign-off's mean
arrivals, midway between early and late, are 466.2 ps at SS, 359.1 ps at TT
and 299.9 ps at FF for ``clk``, 91.2, 67.0 and 53.6 ps for ``pclk``, and
45.9, 33.5 and 27.0 ps for ``test_clk`` at its test registers (T21). In the
test modes the insertion of the shift and capture clocks is given in
section 5.3.

4.3 Port budgets and their reference
------------------------------------

The external delays that the block allows at its ports in the functional
modes are given in the design specification, section 7.3, and those of the
test modes in section 5.3 below. Each budget counts from the mean arrival
of its clock at the block's registers, not from the clock pin. Sign-off
takes as reference the register nearest that mean at each corner (in T21
a bus register for ``clk`` and an APB register for ``pclk``, named in the
hand-off's timing reports). Data for an input with a 445 ps budget must
therefore reach the pin within 445 ps of the ``clk`` edge as it arrives at
the block's registers, about 911 ps after the edge at the clock pin at SS.

The chip sees the block flat, so its mean counts the slices' registers
too, which sign-off on the slices' views leaves out. The top's ECO stage
therefore refers the hold budgets of the test-mode inputs to the register
nearest the mean over every register, and to sign-off's reference as
well (runs T25 and T26). The chip's clock tree should treat the block's
registers as sinks with the mean insertion delays of section 4.2. The
constraints assume
``BUFx2_ASAP7_75t_R`` driving the inputs, ``BUFx4f_ASAP7_75t_R`` driving
the clocks and 5 fF on each output.

5 Test modes
============

5.1 Mode pins
-------------

The mode pins ``test_mode`` and ``mbist_mode`` are static. They select the
mode as the interface specification gives in section 2.2, and must not
change while a slice streams or a load record is in progress. They carry no
budget at the pins, because timing holds them as constants in each mode.
``clk`` and ``pclk`` are not used in the scan modes and may stop there. The
scan flush simulation holds ``rst_n`` and ``presetn`` high, ``clk`` and
``pclk`` low and ``mbist_mode`` low through the scan modes, and a test
program should do the same.

5.2 Entry and sequencing
------------------------

A scan test enters, shifts, captures and leaves in the following order.

#. With no stream running and no load record in progress, start
   ``test_clk`` and raise ``test_mode`` with ``scan_enable`` low.
   ``test_mode`` passes a two-flop synchronizer, and the divider leaves
   reset when it has passed. ``shift_phase`` first rises at the second
   rising edge of ``test_clk`` after the edge that samples ``test_mode``
   high, from either parity of that edge (T21, bench run ``test=shift``).
   The group clocks stay stopped until ``scan_enable`` rises.
#. Raise ``scan_enable`` to shift, and lower it to capture. The tester waits
   16 ``test_clk`` cycles after each change, and counts the shift cycles
   that complete after a fall and the position of the capture edge as the
   interface specification gives in section 8.2.
#. To leave, lower ``scan_enable``, wait 16 ``test_clk`` cycles, and lower
   ``test_mode``. The state of the core is then unspecified. A core reset
   returns it to its reset state, but all codebooks and streams must be
   loaded again before the next strobe, because the head registers keep the
   scanned data.

5.3 Shift clocks and tester timing
----------------------------------

The divider makes four shift clocks from ``test_clk``, one for each shift
group, 1.25 ns apart in a 5 ns shift cycle, so that the tester supply sees a
quarter of the shift current on each edge. Group g holds slices g and g+4
and the top's flops assigned to it. The capture clock is common to all
groups and rises with ``shift_clk0``. Measured from the rising edge of
``test_clk`` at which ``shift_phase`` rises, each group's clock rises and
reaches its registers as given in the following table (T21, means over each
group's registers).

===============  ===========  =======  =======  =======  ==============================================
Clock            Rising edge  SS (ps)  TT (ps)  FF (ps)  Ports timed on it
                              arrival  arrival  arrival
===============  ===========  =======  =======  =======  ==============================================
``shift_clk0``   0            613.3    460.6    375.2    APB inputs and outputs, ``scan_in``,
                                                         ``inst0``, ``inst4``
``shift_clk1``   1.25 ns      601.6    450.5    365.9    ``cycle_start``, ``inst1``, ``inst5``
``shift_clk2``   2.5 ns       614.6    468.1    386.1    ``inst2``, ``inst6``
``shift_clk3``   3.75 ns      617.8    465.7    380.9    ``load_valid``, ``load_data``, ``load_ready``,
                                                         ``inst3``, ``inst7``, ``scan_out``
``capture_clk``  0            616.5    464.2    379.2    all data ports, in capture
``test_clk``     every edge   45.9     33.5     27.0     ``scan_enable``, ``shift_phase``
===============  ===========  =======  =======  =======  ==============================================

The requirements hold every flop within 150 ps of its group's offset. The
worst deviation in T21 is 54.4 ps, at group 3 at FF
(``check_shift_offsets.tcl``). The tree buffers each shift clock ahead of
its multiplexer, so that the four reach their groups together.

The tester times each data port at 2.0 ns outside the block, counted from
its clock's arrival at the group's registers. An input may change no
earlier than that arrival and must be stable 2.0 ns after it, until the
group's next edge. An output is valid from 3.0 ns after the arrival of its
group's edge until the same edge of the next shift cycle. For ``scan_out``
at SS this window runs from 7.4 to 9.4 ns after the rising edge of
``test_clk`` at which ``shift_phase`` rose. ``scan_enable`` and
``shift_phase`` are timed in the same way on ``test_clk``, whose period is
2.5 ns, so ``shift_phase`` is valid from 0.5 ns after each rising edge of
``test_clk`` as it arrives at the block's test registers. The tester
should align its data to ``shift_phase`` and not count ``test_clk`` edges
from an assumed start.

5.4 Scan chains
---------------

The block has eight chains, from ``scan_in[k]`` to ``scan_out[k]``, each
passing the four shift groups in turn with a ``DLLx1`` or ``DLLx2`` lockup latch
at each of its three group crossings. The chains hold 2,597 to 2,606 flops
(T21). The chain order file lists each flop with its position, group and
the polarity at ``scan_out`` of the value that it captured, because the scan
flops invert their output. The scan shift, capture and unload simulation on
T21's final netlists passed all eight chains, with 20,021 captured bits
compared. ``scan_out`` and ``shift_phase`` are low outside the test modes.

6 Memory BIST
=============

Memory BIST runs in the functional clocking, with ``test_mode`` low and
``clk`` and ``pclk`` running. A run on all 48 macros takes at most 9.3 us at
1.125 GHz, from the cycle count that the interface specification gives in
section 6. It is run in the following order.

#. With no stream running and no load record in progress, raise
   ``mbist_mode``. The run starts by itself, and the loader stops taking
   words.
#. Read ``STATUS`` over APB until ``mbist_done`` (bit 25) is high.
   ``mbist_busy`` (bit 24) is high while the run lasts.
#. Read ``MBIST_FAIL0`` and ``MBIST_FAIL1``, whose bit for each slice and
   memory the interface specification gives in section 3.2.
   ``STATUS.mbist_fail`` (bit 26) is the OR of all 48 bits.
#. To run again, write 1 to ``MBIST_CTRL.start``. This clears every fail
   bit and ``mbist_done``.
#. Lower ``mbist_mode``, then load all codebooks and streams again before
   streaming, because the run overwrites the memories.

The results are read as given in the following table, where busy and done
stand for ``STATUS.mbist_busy`` and ``STATUS.mbist_done``.

=====  =====  ==============================  ==============================================
Busy   Done   Fail bits                       Meaning
=====  =====  ==============================  ==============================================
1      0      1 where a memory has failed     run in progress, and a 1 is already final
0      1      all 0                           every memory passed
0      1      1 where a memory has failed     those memories failed
0      0      as far as the last run got      run ended by a fall of ``mbist_mode``, or none
                                              started since the last core reset
=====  =====  ==============================  ==============================================

The results stay readable after ``mbist_mode`` falls, until the next start
or core reset. A core reset while ``mbist_mode`` is high stops the run, and a
new run starts when the reset ends.

7 Resets
========

Each clock domain has its own reset, given in the following table, and each
may be used alone. Assertion and release are as the interface specification
gives in section 7.

==================  ============  ===============================================================
Reset               Domain        Holds in reset
==================  ============  ===============================================================
``rst_n`` low       ``clk``       slices, register file, loader, MBIST controller, instruction
                                  bus valid bits, and both ends of the APB bridge
``presetn`` low     ``pclk``      both ends of the APB bridge
``test_mode`` low   ``test_clk``  divider and scan sequencer
==================  ============  ===============================================================

Inside each domain the flops are reset synchronously, and the domain's clock
must run for a reset to act. A pulse of ``rst_n`` or ``presetn`` shorter than
a clock period is held inside for two edges of the domain's clock after its
release. Memory contents and the slices' head registers are not reset.

Either reset holds both ends of the APB bridge, so ``clk`` must also run
from each reset until three ``clk`` edges after the ``pclk`` end of the
bridge has left reset, at most six ``pclk`` periods after the release
(interface specification, section 7.4, at a ratio of ``clk`` to ``pclk``
that section 2.1 allows).
If ``clk`` is stopped across the release of either reset and an even
number of APB accesses has completed since the reset before, the
``pclk`` end leaves reset without the core end. The core end then stays
in reset, and every later access waits without ``pready`` until a reset
is released with ``clk`` running. ``make probe-apb-reset-clock`` shows
both outcomes on the bridge's RTL. This stands as a rule for
integration and is listed in section 9.

After power-up the block is brought up in the following order.

#. Assert ``rst_n`` and ``presetn`` with ``clk`` and ``pclk`` running, then
   release them.
#. Load the codebooks and streams over the load stream while all slices
   are disabled.
#. Write each slice's step count and then its enable over APB.
#. Send a ``cycle_start`` strobe.

8 Estimates
===========

The SRAM model has a typical view only, and no slow or fast view. A figure
that rests on its power or timing is therefore an estimate. The
figures of these notes that are estimates for this reason are given in the
following table.

=======================================  ===================================  ==========================
Figure                                   Value                                Run
=======================================  ===================================  ==========================
Power of the block, functional peak      208.2 mW, 197.5 mW of it in the      T21
                                         slices
Power of the block, shift                199.3 mW, slices at their            T21, shift variant
                                         functional power
Power of a slice, functional peak        24.69 mW                             S13
Power of a slice, shift                  4.86 mW                              S13, shift variant
Static IR drop, all rows of 3.3          0.019% to 0.82%                      T21, S13
=======================================  ===================================  ==========================

Timing paths through an SRAM use its typical view, derated by 10% at SS and
FF in place of slow and fast views, and their slack is therefore an
estimate too. The
slice's worst setup path (+14.4 ps) and worst hold path (+11.4 ps) in S13
pass no SRAM.

9 Open items
============

T32 is routed with no router violation and reads SIGNOFF PASS, with
setup +16.1 ps, hold +3.7 ps, slew 0.2419 ns against 0.32, DRC on 267
of the deck's 1,332 windows and LVS clean. The project's checks pass on
it, flat timing across the hierarchy among them (+2.4 ps worst slack).
signoff/pending is empty. The items below concern integration.

* ``clk`` must run at the release of ``rst_n`` and of ``presetn`` and for
  six ``pclk`` periods after it (section 7). Otherwise the APB bridge
  can be left waiting until the next reset. The design does not guard
  against it.

The drop in the package and the bumps, the dynamic drop, and the drop of
a copy whose origin lies between bump sites have not been measured.

10 Hand-off views
=================

``make handoff`` writes the views of each level to a folder of its own,
``build/handoff/iseq_top`` and ``build/handoff/iseq_slice``, from the final
databases, and ``make signoff`` builds them after the sign-off runs whose
reports they copy. Each folder holds the items in the following table.

======================  ====================================================
View                    Content
======================  ====================================================
Database, GDS           the final database and its layout
Abstract                LEF with the pins on the floorplan's edges and the
                        supply straps as pins (M9 at the top, M6 at the
                        slice)
Liberty                 SS, TT and FF, each written in a session of its own
                        from constraints with no driving cell on the clock
                        port, and compared with flat timing of the same
                        netlist on named arcs (``model_check.txt``)
Netlists                without and with physical cells (fill, decap, tap)
SPEF                    the kit's one extraction corner, for every
                        library corner
Constraints             func, mbist, shift and capture, with every file
                        they read
Scan order              every chain flop by flop, with lockup latches and
                        shift groups
Timing, IR              sign-off's reports by mode and corner, port budgets,
                        and the drop by workload and bump parity
======================  ====================================================

A Liberty view has one table for each clock-to-output arc, and
write_timing_model fills it from the late analysis. On the slice, the
early analysis of the same netlist read 4.1 to 7.3% less over its outputs
(run T25), and the top's sign-off and ECO derate the slice views' delay
arcs early by 0.88 for that reason. Hold at the chip on the block's own
views is optimistic by a like share unless the same derate is applied.
The share for the top's own outputs has not been measured.
