.. ===========================================================================
.. specification.rst : design plan, floorplan, clocking and budgets
.. ===========================================================================

================================
Soria-ISEQ design specification
================================

Soria-ISEQ is the compressed instruction-stream sequencer of an emulation
processor chip. It expands eight compressed index streams into eight 256-bit
instruction streams, one instruction per core cycle per slice, and the chip
carries 16 copies of it. The block is implemented in ASAP7 at 1.125 GHz
(888.89 ps) and is signed off at the SS corner (0.63 V, 100 C), with hold also
at FF. The ports, registers, stream format and behaviour at the pins are given
in the interface specification, which this document does not repeat.

1 Design
========

1.1 Function
------------

Each slice holds one stream of up to 32 kbit in two interleaved stream SRAMs
and reads it 128 bits per cycle into a circular buffer. It finds the header
of the next step at a 4-bit boundary, extracts the four bit-aligned codewords
and expands them through four codebook SRAMs into a 256-bit instruction. The
top level loads the memories from the load stream, broadcasts the cycle-start
strobe, registers every instruction bus at the pins, and holds the APB4
registers, memory BIST and scan control.

1.2 Hierarchy
-------------

The design has two levels. Their names are used unchanged in the RTL, the
flow and the sign-off configuration, as listed in the following table.

================  ==============  ==================================  ===========  ===============================
Level             Module          Instances                           Cells        Macros
================  ==============  ==================================  ===========  ===============================
Top               ``iseq_top``    1                                   7,500        none of its own
Slice partition   ``iseq_slice``  8 (``u_slice0`` to ``u_slice7``)    22,000 each  6 ``fakeram_256x64`` per slice
================  ==============  ==================================  ===========  ===============================

The block therefore holds about 183,500 cells at synthesis and 48 macros.

The top was planned at 12,500 cells, and its figure has been corrected to
the measured one. Synthesis of the top gives 7,471 cells (run T16), because
its own logic is almost all registers. Of those cells, 3,089 are flip-flops
and 2,928 are inverters on their outputs, since ``DFFHQNx1`` has only an
inverted output, which leaves about 1,450 cells of other logic. After
placement, the clock trees and repair the top has 10,841 cells (T16), the
added cells being clock, repair and hold buffers. No logic is added to reach
the planned figure. The slice's figure is the plan's, and its synthesis gives
22,203 cells (S11).

Each slice's macros are stream SRAMs A and B and codebook SRAMs 0 to 3,
numbered as memory 0 to 5 in the interface specification, section 3.2. The
slice is hardened once and placed eight times. Slices 0 to 3 form the north
row from west to east in orientation R0, and slices 4 to 7 the south row from
west to east in orientation MX.

2 Slice pipeline
================

2.1 Stages
----------

The slice is a five-stage pipeline, and every slice port is registered at the
slice edge. The stages are given in the following table.

=============  ==================================================================  ==================================
Stage          Work                                                                Ends in
=============  ==================================================================  ==================================
F fetch        read the next stream words (even words from SRAM A, odd words       circular buffer, two edges after
               from SRAM B, at most one from each per cycle)                       the read decision
P pointer      select the next pointer and rotate the buffer into a 128-bit        pointer register, window register
               window at the pointer
A align        extract the four codewords by class and add the class offset to     step register (literals and
               each index, gathering a long step in 128-bit portions               codebook addresses)
C codebook     carry each address to its codebook SRAM                             codebook SRAM address capture,
                                                                                   literal register
O output       select codebook data, literal or repeat for each segment            output register (slice port)
=============  ==================================================================  ==================================

2.2 Buffer depth
----------------

The circular buffer holds ``BUFFER_BITS`` bits, planned at 320 (80 nibble
positions). The requirements accept 288 to 384, provided that throughput is
unchanged.

A refill takes two cycles from decision to use. A read decided in cycle t is
sampled by the SRAM at edge t+1 and written into the buffer at edge t+2.
Consider a decision made when the pointer after this cycle's step is p, not
word-aligned, with 128 bits consumed per cycle. The next cycle reads bits p
to p+127 and the cycle after reads bits p+128 to p+255, so words
floor(p/64) to floor(p/64)+4 must all be held or in flight at that decision.
Sustained 128-bit issue therefore needs five 64-bit words, or 320 bits. At
288 bits the fifth word cannot always be requested in time, and a 128-bit
portion that starts off a word boundary can wait a cycle. That loses
throughput on literal-heavy streams and on steps longer than 128 bits.

The depth is a whole number of 64-bit words, so it is either 320 or 384 (96
nibble positions). After the first synthesis it is set to the value that
brings the slice nearest the cell estimate of section 1.2, and throughput
must be full at both. Synthesis of the slice gave 19,230 cells at 320 bits
and 21,936 at 384 (OpenROAD-flow-scripts synthesis at the slow corner, LVT
and SLVT cells, recorded in the project's run records), so ``BUFFER_BITS`` is
384.

2.3 Long steps
--------------

A step of more than 128 bits is gathered in 128-bit portions, one per cycle,
and each portion needs only its own bits in the buffer. A check on the whole
step would hang the buffer. For example, after steps of 28 and 32 bits, a
four-literal step (264 bits) starts at bit 60 and ends at bit 323. Its bits
span six word slots of a five-word buffer, and slot 0 can never be refilled
because it still holds the step's first nibble. With portions, the first
portion (bits 60 to 187) issues at once and frees slot 0 for word 5.

2.4 Pointer loop
----------------

The pointer loop is the critical path of the slice. The next pointer must be
known every cycle, from a header at any of the nibble positions (80 at 320
bits, 96 at 384) and the length of that step. Each nibble is decoded once. At
every position the P stage derives, from the registered buffer alone, the
nibbles the first portion of a step starting there takes (as a one-hot
advance), whether it frees one or two word slots, and whether the step is
longer than 128 bits. Each bit of the one-hot pointer is then the OR of the
positions that can step onto it, so the loop has no select over all
positions. One-hot selects give only the freed slots, which drive the refill
enables, and the long-step flag. Later portions of a long step read the
header from the window register.

2.5 Refill
----------

SRAM A and SRAM B are read separately. The strobe fills every slot, and each
slot that a step frees is read again in the same cycle with the word
``BUFFER_BITS/64`` ahead, from SRAM A or B by its parity. No slot is ever free
beforehand, which is the rule "read when 64 bits will be free, counting reads
in flight" in its simplest form. Consecutive words always lie in different
SRAMs, so up to 128 bits arrive per cycle. In cycle t the buffer holds at
least ``BUFFER_BITS`` - 60 bits past the pointer of cycle t-1, and the
portions of cycles t-1 and t end at most 256 bits past it, so no portion
waits for data and the slice has no presence check. The margin is 4 bits at
320 and 68 bits at 384. A read in flight when a strobe arrives is discarded,
so that it cannot overwrite the head copy.

2.6 Head register
-----------------

A head register of ``BUFFER_BITS`` bits holds the first stream words. The
loader writes it together with the SRAM whenever it writes one of those
words. It holds data only, so no reset clears it. Each strobe copies it into
the circular buffer in one cycle, clears the pointer and restarts fetch at
word ``BUFFER_BITS/64``, whatever the slice was doing. The first step is
therefore present in the buffer at once, even when the strobe arrives
mid-stream or during a refill.

2.7 Codebook read and output
----------------------------

The read data of each codebook SRAM feeds the segment's literal and repeat
multiplexer directly into the output register. The codebook SRAMs therefore
sit beside the output registers, and their address inputs are driven from the
step register through the load and BIST multiplexers alone. The SRAM model
gives 218 ps from clock to read data in a typical view only. Sign-off derates
a macro without a slow view by 10%, to 240 ps, and the O stage's slack remains
an estimate until the macros have a slow view.

2.8 Strobe latency
------------------

The first instruction must reach the pins within 12 cycles of the strobe's
sampling edge (the interface specification, section 5.1). The path is derived
edge by edge in the following table, with edge 0 sampling ``cycle_start``.

====  ====================================  ==================================================
Edge  Register loaded                       Work in the cycle before the edge
====  ====================================  ==================================================
0     top input register                    ``cycle_start`` at the west pin
1     spine register                        broadcast along the spine
2     slice input register                  slice input pin to its register
3     circular buffer, pointer, counters    head copy, pointer cleared, old stream dropped
4     pointer and window registers          128-bit window at pointer 0
5     step register                         codewords aligned, class offset added
6     codebook SRAM address, literal        address carried to the SRAM
7     slice output register                 SRAM read and segment multiplexer
8     top bus register                      slice output pin to the edge channel
====  ====================================  ==================================================

The testbench samples the first ``instK_valid`` at edge 9, so a first step of
up to 128 bits has a latency of 9 cycles. A first step of 264 bits needs two
more portions in the A stage and arrives after 11 cycles. The margin against
the limit is one cycle, and a strobe mid-stream, back to back or during a
refill takes the same path because the head copy does not wait for fetch.

3 Top level
===========

3.1 Units
---------

The top level holds the units in the following table.

====================  ============  ============================================================================
Unit                  Clock         Function
====================  ============  ============================================================================
APB bridge            ``pclk``      APB4 slave, handing each access to the core domain by a toggle handshake
                                    through two-flop synchronizers
Register file         ``clk``       control, per-slice enable and step count, status, MBIST control and fail bits
Loader                ``clk``       parses load records and writes one word per cycle into the named slice
Strobe broadcast      ``clk``       registers ``cycle_start`` at the west pins and pipelines it to all slices with
                                    equal latency
Bus registers         ``clk``       one register stage on each of the 2,056 instruction bus bits, in the edge
                                    channel beside its slice
MBIST controller      ``clk``       March C- with four data backgrounds on all 48 macros in parallel, over a
                                    pipelined broadcast bus
Test control          ``test_clk``  divider, shift and capture clocks, group clock selection and the sequencer
Reset synchronizers   each clock    asynchronous assertion and synchronized release
====================  ============  ============================================================================

Inside each domain the reset is synchronous, because the ASAP7 scan flops
have no asynchronous reset. ``load_ready`` is gated by the core reset ahead
of the pin, so that the loader accepts no word in the cycle in which
``rst_n`` falls. ``pready`` and ``pslverr`` are forced high in every access
phase while the ``pclk`` end of the bridge is in reset (interface
specification, section 7.4).

3.2 APB bridge and resets
-------------------------

An APB access is carried to the core domain by a request toggle and returned
by an acknowledge toggle, each through a two-flop synchronizer, and
``pready`` rises on the returned acknowledge. Each domain's reset is carried
into the other domain. ``presetn`` clears the core end's reset synchronizer
at once. ``rst_n`` clears a capture synchronizer in the ``pclk`` domain,
whose output passes a two-flop synchronizer before it resets the ``pclk``
end, so that the pins ``pready`` and ``pslverr`` see a core reset only
through ``pclk`` flops. The core end of the handshake stays in reset until
it has seen the ``pclk`` end's release flag low and then high again through
a synchronizer, and the ``pclk`` end stays in reset until the core end has
cleared its acknowledge. ``presetn`` clears the acknowledge at once, through
a reset synchronizer of its own in the core domain, but after a core reset
alone it is cleared only while the ``pclk`` end is in reset, so a core reset
cannot complete a waiting access. The response register is loaded in the
perform cycle and has no reset, so an access performed before a core reset
returns its own read data.

The register file's write enable and the MBIST start pulse are decided by
the core end's perform flop alone, so a reset reaches the registers only
through ``clk`` flops. A core reset ends a pending access with no effect, and
an APB reset alone leaves a performed write in place. The behaviour at the
pins is given in the interface specification, section 7.

3.3 Loader
----------

The loader writes only into a slice that software has disabled. A record for
an enabled slice waits with ``load_ready`` low, so a loader write and a
stream fetch never meet on one SRAM, and a reload always refreshes the head
register. The loader reads each slice's enable through a pipeline of the same
delay as its writes to that slice. A write issued while the loader sees the
slice disabled therefore arrives while the slice also sees itself disabled,
and an enable set by software reaches the slice only after every earlier
write.

3.4 Strobe and bus registers
----------------------------

The strobe is registered once at the west pins and once in the spine
register of each slice column, so that every slice receives it at the same
edge. Each instruction bus bit is registered once in the edge channel next to
its slice's output pins, and the bus leaves the nearest block edge without
crossing another slice.

3.5 Memory BIST
---------------

The MBIST controller broadcasts address, operation and data background over a
pipelined bus to all 48 SRAM wrappers. Each wrapper compares its read data
locally and keeps a sticky fail bit, so no read data crosses the spine.

4 Clocks and modes
==================

4.1 Clocks
----------

The three clock inputs are mutually asynchronous. The clocks are given in the
following table.

================================  =========  ====================  ==============  =============  ======================
Clock                             Source     Period                Rising edges    Uncertainty    Reaches
                                                                                   (setup, hold)
================================  =========  ====================  ==============  =============  ======================
``clk``                           port       0.88889 ns                            26.7, 10 ps    slices, top core logic
``pclk``                          port       10 ns                                 300, 10 ps     APB bridge
``test_clk``                      port       2.5 ns                                75, 10 ps      divider and sequencer
``shift_clk0`` to ``shift_clk3``  generated  5 ns                  0, 1.25, 2.5,   150, 10 ps     shift group 0 to 3
                                                                   3.75 ns
``capture_clk``                   generated  5 ns                  0 ns            150, 10 ps     all groups
================================  =========  ====================  ==============  =============  ======================

Setup uncertainty is 3% of each period. In the test modes the ``pclk``
domain takes group 0's clock. The periods are the shortest at which the
block is signed off. The clocks may run slower within the bounds of the
interface specification, section 2.1, which also bounds the ratio of
``clk`` to ``pclk``.

4.2 Modes
---------

The block has four modes (func, mbist, shift and capture), selected by the
static pins as given in the interface specification, section 2.2. Each mode
has its own constraint file, and func and shift are the modes in which both
levels are signed off with the IR limit.

4.3 Shift groups
----------------

Shift group g is the column of slices g and g+4, with the top flops assigned
to it. Each group has a clock multiplexer at the spine's west end, which
selects ``clk``, ``shift_clk``\ g or ``capture_clk``, followed by a clock gate.
The four group trees are balanced to one insertion delay in functional mode,
so that the shift offsets of section 4.1 hold within 150 ps at every flop and
the tester supply sees a quarter of the shift current on each edge.
Each slice's clock pin, and the APB multiplexer's test input, is driven by
a clone of its group's clock gate, placed beside the pin and fed from the
group's tree ahead of the gates at the point that brings the slice's own
registers, or the APB registers behind the pclk tree, to the group's
insertion. A plain buffer there would clock a slice while its group's gate
is closed.

4.4 Shift clock generation
--------------------------

``shift_clk0`` divides ``test_clk`` by two on its rising edge.
``shift_clk1`` samples ``shift_clk0`` on the falling edge of ``test_clk`` and
lags it by half a ``test_clk`` period. ``shift_clk2`` and ``shift_clk3`` are
the inverses of ``shift_clk0`` and ``shift_clk1``, and ``capture_clk`` is
``shift_clk0``. The divider is held in reset while ``test_mode``,
synchronized to ``test_clk``, is low. Its phase is then fixed by the edge at
which ``test_mode`` is first sampled high, and the ``shift_phase`` output
shows it to the tester.

4.5 Sequencer
-------------

Because ``shift_clk2`` and ``shift_clk3`` are inverted, two group clocks are
high whenever the test clock stops. Switching the group multiplexers under
those clocks would give some groups an extra edge. A sequencer on
``test_clk`` therefore owns the internal scan enable of every group, and
``scan_enable`` reaches no flop directly. When ``scan_enable`` changes, the
sequencer closes all four gates with their clocks low after equal numbers of
edges. It changes the internal scan enable and the multiplexer selects only
while every gate is closed, and it reopens the gates starting with group 0.
The sequence seen by the tester is given in the interface specification,
section 8.2.

The internal scan enable changes at least one and a half ``test_clk``
periods after the last group edge and three periods before the next one.
Its hold is therefore checked one ``test_clk`` period earlier than the timer
would otherwise check it, in the shift, capture and flow constraints. The
spacing is asserted in simulation by a testbench of the test control alone.
Timed without this, the enable's paths from the sequencer, which is clocked
at the root of ``test_clk``, missed hold by up to 400 ps against the group
trees, and repair gave up after 4,350 buffers.

4.6 Functional clock
--------------------

With ``test_mode`` low, every group multiplexer selects ``clk`` and every
group gate is held open by logic that needs no ``test_clk`` edge. The core
therefore runs from power-up whether or not ``test_clk`` toggles, and the
sequencer's state does not matter in the functional modes.

5 Floorplan
===========

5.1 Slice outline
-----------------

The slice outline is set after the first synthesis, so that cells, taps and
macros fill 56% of the core at the floorplan, scan flops included. The
planned outline is derived in the following table.

==========================  ============  ================================================================
Item                        Area (um2)    Basis
==========================  ============  ================================================================
Standard cells              2,640         the cell estimate of section 1.2 at an assumed average of
                                          0.12 um2 (about eight placement sites of 0.054 x 0.27 um)
Scan swap growth            146           about 2,000 flops (estimate), ``DFFHQNx1`` (0.292 um2) to
                                          ``SDFHx1`` (0.365 um2)
Tap and end cells           80            estimate, at 0.029 um2 each and a 25 um tap distance
Macros                      4,213         6 x 16.72 x 42 um
Total                       7,079
Core at 56%                 12,641        near 1:2, 79.5 x 159 um
==========================  ============  ================================================================

The slice is planned at 80 x 160 um (12,800 um2), with the macros taking 33%
of the core. The cell average and the flop count are estimates until the
first synthesis.

5.2 Slice placement
-------------------

In orientation R0 the spine edge is south. The SRAM pins are all on one short
edge of the macro (M4), and every macro faces its pins to the centre column.
Stream SRAMs A and B sit at the south end, flush with the west and east core
edges, the west copy mirrored MY. Codebook SRAMs 0 and 1 stack above A on the
west edge, and codebook SRAMs 2 and 3 above B on the east edge. Each macro
column is 126 um high, and the centre column between them is 46.6 um wide.

Logic flows north through the centre column in the order buffer and fetch,
pointer and window, aligner, segment decoders beside their codebook SRAMs,
and output registers along the north edge. Inputs, ``bist_*``, ``stat_*`` and
scan ports are on the spine edge, and ``inst_*`` on the opposite edge.

5.3 Top outline
---------------

The top outline is derived from the slice outline in the following table.

=========  ===========================================================================  ==========
Direction  Parts                                                                        Size (um)
=========  ===========================================================================  ==========
Width      4 slices of 81.216 um, 3 channels of 6.048 um, west and east 7.344 um each   357.696
Height     2 slices of 162.54 um, the 16.2 um spine and 2 edge channels of 9.99 um      361.26
=========  ===========================================================================  ==========

The die is therefore 357.696 x 361.26 um (0.129 mm2), as the floorplan of
the placed top sets it (T16). Every edge-channel row is at least 5.94 um
long, so it meets both a VDD and a VSS M7 strap.

5.4 Top regions and pins
------------------------

The spine runs east and west between the rows. It holds the loader, the
strobe and BIST pipelines, the register file, test control and the lockup
latches, and its west end faces the west pins. The north and south edge
channels hold the bus registers and the bus output pins. The channels between
slices and at the west and east edges carry only clock, scan and buffers.
The pins on each edge are counted in the following table.

====================  ======  ===============================================================
Edge                  Pins    Ports
====================  ======  ===============================================================
West                  180     core clock and reset, APB4, load stream, strobe, test ports
North                 1,028   ``inst0`` to ``inst3``, in slice order from west
South                 1,028   ``inst4`` to ``inst7``, in slice order from west
East                  0
====================  ======  ===============================================================

Each slice's 257 bus pins lie within its own 81 um of edge, 0.288 um (six
M5 tracks) apart (T16). The 1,028 bus registers of one edge channel take
about 375 um2 as scan flops, 11% of the channel.

5.5 Layers
----------

Slices route on M1 to M6. The top routes signals on M1 to M7, and M8 and M9
carry power only.

6 Power grid and IR drop
========================

6.1 Budget
----------

The requirement allows a static drop of 3% per rail at 1.25 times the
workload power. Static drop is linear in current, so the limit at the
measured power is 2.4%. The levels' drops add, and the budget is shared as
given in the following table, at the SS supply.

=====================================  ========  ==========
Share                                  Percent   mV
=====================================  ========  ==========
Limit at 1.25 times workload power     3.0       18.9
Limit at workload power                2.4       15.1
Slice, from its M6 pins to its cells   0.3       1.9
Top, from the bumps to the slice pins  2.1       13.2
=====================================  ========  ==========

6.2 Grid
--------

The slice grid is made of M1 and M2 rails, M5 straps and M6 straps. The M6
straps are the slice's supply pins, and the M5 straps cross each SRAM's M4
supply pins. In the top, M7 straps join the slices' M6 pins to M8, and wide
M8 and M9 straps, used densely, carry the bump current.

6.3 Bumps
---------

The grid is fed only from the chip's VDD and VSS bumps, which alternate in a
checkerboard at 50 um pitch. Each rail therefore has one bump per 5,000 um2,
about 25 over the die. The top grid carries straps of both rails under every
bump site, so a copy is fed whichever parity of the checkerboard lies over
its origin. The IR analysis feeds each bump over its
pad footprint, once for each parity, and the worse result counts.

6.4 SRAM power
--------------

The requirement counts each SRAM as 3 mW when it reads every cycle and
0.3 mW when idle. The SRAM model's Liberty charges 1.345 pJ on each clock
edge whether or not the macro is accessed (3.03 mW at 1.125 GHz), and 0.13 mW
of leakage. Each SRAM wrapper therefore gates the macro's clock when the
macro is not accessed, and the power configuration adds the idle remainder of
0.17 mW per macro. The two counts compare as in the following table.

==========================  ===================  ==========================
Case                        Requirement (mW)     Sign-off model (mW)
==========================  ===================  ==========================
Reading every cycle         3.0                  3.33
Idle                        0.3                  0.30
==========================  ===================  ==========================

The model is 0.33 mW above the count for a macro that reads every cycle,
which is kept as margin. The SRAM Liberty is a typical view, so every SRAM
power figure is an estimate.

6.5 Workloads
-------------

Both workloads of the requirement are analysed at both levels. In the
functional peak every slice issues a step of four codebook indices each
cycle, so its four codebook SRAMs read every cycle and each stream SRAM reads
in one cycle of three or four. In the shift workload half of all flops
toggle per shift cycle, a quarter of them on each group edge, and the SRAMs
neither clock nor access.

7 Timing budgets
================

7.1 Stage budget
----------------

A stage has about 750 ps of logic at SS. The figure is derived in the
following table from the kit's SS Liberty for ``DFFHQNx1`` (LVT, 10 ps clock
and data slew, 1.44 fF load).

=============================================  ==========
Item                                           ps
=============================================  ==========
Period                                         888.9
Setup uncertainty (3%)                         26.7
Flop setup                                     13.4
Flop clock to output                           58.9
5% late derate on clock to output and logic    40.4
Logic                                          749.5
=============================================  ==========

After the scan swap, ``SDFHx1`` costs about 13 ps more in clock to output and
setup, which leaves about 737 ps. Clock skew and the derate on the unshared
part of the clock tree are not in the table, and come out of the logic
figure on paths whose launch and capture trees split early.

7.2 Slice boundary
------------------

Paths between top and slice run register to register. The slice allows 45%
of the period (400 ps) from an input pin to its register and from its
register to an output pin, so its constraints set input and output delays of
489 ps. The top gets the rest less uncertainty, which is 462 ps from a top
register's clock pin to a slice pin. The top's clock tree is balanced against
each slice's internal insertion delay, the mean late clock arrival over the
routed slice's registers on its extracted parasitics at SS and at FF, so
that the top's timer and flat timing see the slice's registers at the
insertion of their group.

``scan_enable`` is the exception. Every sign-off mode holds it by case
analysis, and the top times it from the scan sequencer's ``test_clk`` edge
to the next group edge, half a ``test_clk`` period (1,250 ps) later for
groups 1 and 3, with the shift clocks' 150 ps setup uncertainty (section
4.5). The slice's flow constraints therefore give it 45% of that window,
495 ps from the pin to the scan flops, instead of 45% of the core period.

7.3 Top ports
-------------

The external delays and the time left inside the block are given in the
following table for each mode. In the test modes every data port is timed at
the tester's 2.0 ns.

===============================  ==============  =================  ======================  =====================
Ports                            Modes           External delay     Clock                   Left inside the block
===============================  ==============  =================  ======================  =====================
``inst*``                        func, mbist     355 ps out         ``clk``                 507 ps
``load_*``, ``cycle_start``      func, mbist     445 ps in and out  ``clk``                 417 ps
APB4                             func, mbist     4.5 ns in and out  ``pclk``                5.2 ns
every data port                  shift, capture  2.0 ns in and out  shift or capture clock  2.85 ns
every data port                  shift, capture  2.0 ns in and out  ``test_clk``            425 ps
===============================  ==============  =================  ======================  =====================

All inputs are driven by ``BUFx2_ASAP7_75t_R``, clocks by
``BUFx4f_ASAP7_75t_R``, and all outputs carry 5 fF. Port registers at both
levels stay within 44 ps of their clock's mean arrival.

7.4 Milestone
-------------

At placement, with scan flops, clock gates, derates and uncertainty, the
worst slack must be no worse than 5% of the period (-44 ps).

7.5 Threshold voltage and hold
------------------------------

Flops, clock buffers and most logic use LVT. SLVT is allowed for at most 35%
of the cells. Hold is checked at both corners with 10 ps of uncertainty, and
hold buffers must stay under 10% of the cell area.

8 Scan
======

Each slice has eight chains, balanced within 5%, stitched by location after
global placement. With the flop estimate of section 5.1, a slice chain holds
about 250 flops. Flops are mapped to ``DFFHQNx*`` and swapped to ``SDFHx*``
by the project's own script, because OpenROAD's ``scan_replace`` fails on
ASAP7.
Clock gates are ``ICGx*`` with their test enable on the group's scan enable.
SRAM chip enables are held off while the scan enable is high.

The top has eight chains, whose order is given in the interface specification,
section 8.3. Each group crossing has a ``DLLx1`` lockup latch, open while the
launching group's clock is low. The latch closes on the launching group's
rising edge and opens again when that clock falls half a shift period later,
so the next group, which shifts a quarter period later, still captures the old
bit. The top's flops are assigned to groups so that each group holds a quarter
of all scan flops within 5%. ``scan_out`` is held low outside the test modes,
so functional timing sees it as a constant. In the same way each group's
chains enter its first slice through an ``AND2x2`` cell held open by
``test_mode``, and the top's flops of group g are stitched in front of those
cells. In mission mode neither ``scan_in`` nor the top's group flops then
toggle a slice's scan path, and the slice inputs keep the drivers that the
RTL gives them, so that the top's equivalence check compares them with
``test_mode`` low.

``SDFHx1`` has only an inverting output, so each chain holds every bit true
or inverted according to its position. The delivered chain order states the
polarity of every position.

9 Verification and sign-off
===========================

9.1 Reference model and testbench
---------------------------------

The reference model implements the interface specification and predicts every
instruction of a stream. The self-checking top-level testbench is written
from the specification by an engineer other than the RTL's author, and
compares the pins with the model. Its runs are given in the following table,
named as the sign-off command names them.

===================  ===========================================================================
Run                  Content
===================  ===========================================================================
``test=workload``    sustained peak, every slice issuing four codebook indices per step, streams
                     wrapping from word 511 to word 0, ``test_clk`` static from power-up
``test=lengths``     every step length in sustained blocks, at every nibble offset
``test=literals``    literal-heavy mixes, and a 264-bit step at bit 60 after steps of 28 and
                     32 bits
``test=strobes``     strobes mid-stream, during the refill after a strobe, back to back, near and
                     after the end of a stream, step counts of 0 and 1, an enable cleared
``test=loader``      record formats, a record waiting for an enabled slice, a reload followed by
                     a strobe
``test=resets``      each reset alone in mid-access and mid-record, a core reset 300 ps before an
                     edge, 3 ns core reset pulses during pending writes, and transfers in the
                     first cycle after each reset
``test=registers``   reset values, byte strobes, read-only and unmapped addresses
``test=mbist``       BIST started by the mode pin and by the register, an APB reset during BIST,
                     streaming after BIST
``test=shift``       shift mode entered and left with the tester's waits, ``shift_phase`` checked
                     in every ``test_clk`` cycle
``test=capture``     switches between shift and capture, judged by the order and count of every
                     group's bus edges, after functional streaming and with random ``scan_in``
``test=conflicts``   requests that meet: enables and strobes during records and pending writes,
                     records and strobes across a core reset, an APB reset in mid-record,
                     register access and strobes during BIST, fail bits across writes and a new
                     start, ``scan_enable`` toggling with ``test_mode`` low, records for
                     memories 5 to 7
===================  ===========================================================================

The workload run measures the sustained throughput and gives the activity
for power.

Every run that streams prints ``FIGURE issue_rate_pct``. It is the issue rate
of the interface specification, section 1.3, taken from the first to the last
instruction of every complete stream and reported for the worst slice. Every
run with a strobe prints ``FIGURE strobe_latency_cycles``, the worst latency
over its strobes, counted as in the interface specification, section 5.1.
The locked limits hold the extremes over all runs, ``bench_min_issue_rate_pct``
at least 100 and ``bench_max_strobe_latency_cycles`` at most the limit of
section 2.8. The runs must therefore include literal-heavy and long-step
streams, and strobes mid-stream, back to back and during a refill.

9.2 Sign-off
------------

Each level is signed off by the ``signoff`` command with its own
configuration, ``signoff/iseq_top.toml`` or ``signoff/iseq_slice.toml``, each
including the locked limits of its level. The command checks the testbench on
the RTL and the netlists, coverage and mutants, equivalence, clock-domain
crossings, timing in every mode at both corners, the physical checks, power
and static IR drop.

The project's own scripts cover what the command does not measure:

* a netlist simulation of scan shift, capture and unload through every
  chain on the final netlists, comparing the unloaded bits with the
  captured state
* a four-state Icarus simulation in which no control output is unknown after
  reset
* flat timing across the hierarchy in every mode and corner
* the shift-group offsets at every flop
* the Vt mix and the hold-buffer area
* utilization at the floorplan
* the floorplan, pin, scan and layer rules, held in CI on the placed design

CI runs ``signoff run --only lock,design,bench`` on every landing, the flow
of the slice through global placement, and ``signoff run --early`` on every
level. ``make signoff`` rebuilds both levels from a clean checkout to GDS and
runs the command and the scripts above. The design is signed off when one
such run gives SIGNOFF PASS at both levels and every script passes.

The sizes and margins in this document are derived from the plan and the
kit's data, and those marked as estimates are replaced by measured figures
as the runs produce them. The measured figures of every run are kept in the
run records.

9.3 Surviving mutants
---------------------

The mutants check passes at both levels, and nine of the sampled mutants
survive the bench (T24 and S15). Each was applied by hand to a scratch
copy of the RTL, limited to its one instance, with a counter that showed
the mutation taking effect, and every bench run passed on it. None of them
can be seen at the ports in normal operation, for the reasons in the
following table, so no bench case can kill it. The scratch copies, counters
and formal runs are not part of the repository.

=============================================  ======================================================
Mutant                                         Why no port sees it
=============================================  ======================================================
top: clock-gate enable of slice 7's            The memory's chip enable still follows the access, so
codebook 3 stuck at 1                          the extra edges write nothing. They only change the read
                                               data, which is sampled once, in the cycle after a real
                                               read, before it changes.
top: slice 3's pointer, ``literals[0]``        For three bits, ``literals >= 2`` does not depend on
stuck at 1 in ``literals >= 2``                bit 0.
top: APB bridge, load condition of             ``access_strobe`` is read only with ``access_valid``,
``access_strobe`` inverted                     and the held strobes are stable for two core edges
                                               around the request's handover. A bounded formal check
                                               to 400 steps with the core clock running passed; with
                                               the core clock stopped across several ``pclk`` edges
                                               the difference appears, and the core clock is
                                               specified running.
top: reset value of slice 3's ``bist_en_q``    ``bist_en_q`` and ``bist_mode_q`` reset together, and
inverted                                       every reader of ``bist_en_q`` is gated by
                                               ``bist_mode_q``.
top: slice 2's decoder, ``classes[3]`` stuck   Codebook 1 reads on every valid codeword. The extra
at 0                                           reads return data that no output uses, and writes
                                               take the memory in both designs.
slice: codebook 1's ``access`` stuck at 1      Extra reads in functional mode. In BIST the extra
                                               writes fall outside a run's elements, where a March
                                               C- element rewrites every row before it is read, or
                                               after the last compare, and a reload is required
                                               after BIST.
slice: codebook 0's functional address bit 1   Loads and reads of codebook 0 both pass this input,
inverted                                       so the rows are permuted consistently. BIST does not
                                               use it.
slice: decoder, ``codebook_read[0]`` stuck     Extra reads of codebook 0, as for the top's
at 1                                           ``classes[3]`` mutant.
slice: fetch, ``restart`` condition inverted   With six slots, each slot takes words of one parity,
for slot 2's ``data_b`` load                   so memory B never fills slot 2. A k-induction proof
                                               showed that no B read targets an even slot.
=============================================  ======================================================
