.. ===========================================================================
.. interface.rst : ports, registers and behaviour at the pins
.. ===========================================================================

======================================
Soria-ISEQ interface specification
======================================

Soria-ISEQ expands eight compressed index streams into eight 256-bit
instruction streams. This document gives what is seen at the ports and
registers of the top level (``iseq_top``) and of the slice partition
(``iseq_slice``), fully enough to verify from. Sizes, floorplan and clocking
are derived in the design specification. The stream format follows the
reference document (Nikolova, *Compressed Instruction Cache Architecture for
High Performance Embedded RISC Systems*, section 4.2.2 for classes, escape and
class offsets, section 5.2.1 for the bit-addressed input buffer). Its branch
handling does not apply.

1 Stream format
===============

1.1 Bit numbering
-----------------

A stream is a sequence of bits numbered from 0. Stream word ``w`` (64 bits)
holds stream bits ``64w`` to ``64w+63``, with stream bit ``64w+i`` at bit
``i`` of the word. A field of ``n`` bits that starts at stream bit ``p`` has
the value ``sum(bit(p+k) << k)`` for ``k`` from 0 to ``n-1``, so fields are
read least significant bit first.

1.2 Steps
---------

A stream is a sequence of steps. Each step produces one 256-bit instruction.
Step 0 starts at stream bit 0, and every step starts on a 4-bit boundary. A
step is an 8-bit header followed by up to four codewords, one for each
segment in the order 0, 1, 2, 3. Header bits ``[2s+1:2s]`` give the class of
segment ``s``.

The classes are given in the following table.

======  ==============  =============  ==============================================
Code    Class           Codeword bits  Segment value
======  ==============  =============  ==============================================
2'b00   Short index     6              codebook ``s`` entry at the index
2'b01   Long index      8              codebook ``s`` entry at (index + 64) mod 256
2'b10   Literal escape  64             the codeword itself
2'b11   Repeat          0              the segment's value in the previous instruction
======  ==============  =============  ==============================================

The long class offset (64) equals the size of the short class, so short
indices address entries 0 to 63 and long indices wrap over the whole
codebook. A repeat after a strobe, before the stream has issued an
instruction, gives zero.

The step length is 8 plus the codeword bits, rounded up to a multiple of 4.
It lies between 8 bits (four repeats) and 264 bits (four literals). The
padding bits are ignored. Instruction bits ``[64s+63:64s]`` carry the value of
segment ``s``.

1.3 Issue rate
--------------

A step of up to 128 bits issues in one cycle. A longer step issues
``ceil(length/128)`` cycles after the previous instruction, so a step is
allowed ``max(1, ceil(length/128))`` cycles. For a complete stream of ``N``
steps whose first instruction appears in cycle ``t0`` and last in cycle
``t1``, the cycles allowed are 1 plus the allowances of steps 1 to ``N-1``,
and the cycles taken are ``t1 - t0 + 1``. The issue rate is the cycles allowed
over the cycles taken, in percent. The design must reach 100% on every stream.

1.4 Memories of a slice
-----------------------

Each slice holds one stream of up to 512 words (32 kbit) and four codebooks
of 256 words. Even stream words lie in stream SRAM A at address ``w/2``, and
odd words in stream SRAM B. The stream word address wraps from 511 to 0.

2 Top-level ports
=================

2.1 Port list
-------------

All ports are on the west edge except the instruction buses. The ports of the
top level are listed in the following table.

=====================  ======  =====  ============  ==========================================
Port                   Dir     Width  Clock         Function
=====================  ======  =====  ============  ==========================================
``clk``                in      1      (clock)       core clock, 1.125 GHz
``rst_n``              in      1      async         core reset, active low
``pclk``               in      1      (clock)       APB clock, 100 MHz
``presetn``            in      1      async         APB reset, active low
``paddr``              in      12     ``pclk``      APB4 address (bits 1:0 ignored)
``psel``               in      1      ``pclk``      APB4 select
``penable``            in      1      ``pclk``      APB4 enable
``pwrite``             in      1      ``pclk``      APB4 write
``pwdata``             in      32     ``pclk``      APB4 write data
``pstrb``              in      4      ``pclk``      APB4 byte strobes
``pprot``              in      3      ``pclk``      APB4 protection (ignored)
``prdata``             out     32     ``pclk``      APB4 read data
``pready``             out     1      ``pclk``      APB4 ready
``pslverr``            out     1      ``pclk``      APB4 error
``load_valid``         in      1      ``clk``       load stream valid
``load_data``          in      64     ``clk``       load stream word
``load_ready``         out     1      ``clk``       load stream ready
``cycle_start``        in      1      ``clk``       cycle-start strobe, one cycle high
``instK_data``         out     256    ``clk``       instruction of slice K (K = 0 to 7)
``instK_valid``        out     1      ``clk``       instruction of slice K is valid
``test_clk``           in      1      (clock)       test clock, 400 MHz
``test_mode``          in      1      static        1 in scan shift and capture
``scan_enable``        in      1      ``test_clk``  1 for shift, 0 for capture
``mbist_mode``         in      1      async         1 in memory BIST
``scan_in``            in      8      test clocks   scan chain inputs
``scan_out``           out     8      test clocks   scan chain outputs, low outside test mode
``shift_phase``        out     1      ``test_clk``  divider phase, low outside test mode
=====================  ======  =====  ============  ==========================================

Buses ``inst0`` to ``inst3`` leave the north edge and ``inst4`` to ``inst7``
the south edge, in slice order from west to east.

The frequencies in the table are the highest at which the block is signed
off. The interface holds for ``clk``, ``pclk`` and ``test_clk`` at those
frequencies or any lower ones, with ``clk`` at four or more times the
frequency of ``pclk``, and with counts of cycles and edges kept in each
clock's own cycles. The bound comes from the handshake across resets
(section 7.4): after a core reset the core end clears its acknowledge three
rising ``clk`` edges after the ``pclk`` end's release flag falls, and the
``pclk`` end's release counts hold only if those three edges come within
one ``pclk`` period. The fourth ``clk`` period is margin for the
synchronizers. Lower ratios are not supported: below that ratio the
``pclk`` end can leave reset later than section 7.4 gives.
Section 7.4 gives when ``clk`` must run at a reset. At a lower ``test_clk``
the shift groups stay a quarter of the shift cycle apart.

2.2 Modes
---------

The static pins select one of four modes. ``test_mode`` and ``mbist_mode``
must not change while a slice streams or a load record is in progress. In
the test modes only the clock edges of section 8 are specified, not the
values at the functional outputs. After a test mode the state of the core is
unspecified. A core reset returns the slices and registers to their reset
state, but the head registers keep whatever the scan chains left in them, so
every stream is loaded again before the next strobe.

=========  =============  ===============  ==============  ======================
Mode       ``test_mode``  ``scan_enable``  ``mbist_mode``  Clock of every group
=========  =============  ===============  ==============  ======================
func       0              0                0               ``clk``
mbist      0              0                1               ``clk``
shift      1              1                0               ``shift_clk0`` to ``3``
capture    1              0                0               ``capture_clk``
=========  =============  ===============  ==============  ======================

With ``test_mode`` low, every group clock is ``clk`` and every group clock
gate is open by logic that needs no ``test_clk`` edge, so the core runs
whether or not ``test_clk`` toggles, and ``scan_enable`` has no effect. The
two combinations with ``test_mode`` low and ``scan_enable`` high therefore
behave as func and mbist. The two with ``test_mode`` and ``mbist_mode``
both high are not used, and their outcome is not specified.

3 Registers
===========

3.1 Access
----------

The registers are reached over APB4 on ``pclk``. Each access is carried to the
core clock domain and back through a handshake, so ``pready`` rises a few
``pclk`` cycles after ``penable``. The number of wait states is not fixed.
``pprot`` is ignored. Writes honour ``pstrb`` per byte. An access to an
unmapped address, or a write to a read-only register, completes with
``pslverr`` high and has no effect, and such a read returns zero. Bits
outside the listed fields read as zero and ignore writes.

3.2 Register map
----------------

The registers are listed in the following table. Offsets are in bytes.

============  ===============  ======  ===========  ===============================================
Offset        Name             Access  Reset        Fields
============  ===============  ======  ===========  ===============================================
0x000         ``ID``           RO      0x49534551   identification ("ISEQ")
0x004         ``ENABLE``       RW      0x00000000   [7:0] slice enable
0x008         ``STATUS``       RO      0x00000000   see 3.3
0x00C         ``MBIST_CTRL``   RW      0x00000000   [0] start, reads 0
0x010         ``MBIST_FAIL0``  RO      0x00000000   memory fail bits 31:0
0x014         ``MBIST_FAIL1``  RO      0x00000000   [15:0] memory fail bits 47:32
0x040 + 4K    ``STEPS_K``      RW      0x00000000   [15:0] step count of slice K (K = 0 to 7)
============  ===============  ======  ===========  ===============================================

Memory fail bit ``6K + M`` belongs to slice K and memory M, where M is 0 for
stream SRAM A, 1 for stream SRAM B and 2 to 5 for codebooks 0 to 3.

3.3 Status
----------

The fields of ``STATUS`` are given in the following table.

=======  ===============  =====================================================
Bits     Name             Meaning
=======  ===============  =====================================================
[7:0]    ``active``       slice K is streaming (strobe taken, steps remain)
[15:8]   ``done``         slice K has issued all its steps since its last strobe
[16]     ``load_wait``    a load record waits because its slice is enabled
[17]     ``load_busy``    the loader is inside a record
[24]     ``mbist_busy``   memory BIST is running
[25]     ``mbist_done``   memory BIST has finished since it last started
[26]     ``mbist_fail``   some memory fail bit is set
=======  ===============  =====================================================

Each bit follows the event that it reports within four ``clk`` cycles,
counted from the ``clk`` edge at which the event happens at the pins (a
strobe or ``mbist_mode`` sampled, the last instruction or a record's header
or last word taken) or at which the core end performs an ``ENABLE`` or
``MBIST_CTRL`` write, and from the end of a memory BIST run. A read whose
access is performed within those cycles, such as one that meets a strobe at
the end of a running stream, returns either the old or the new value of each
bit.

4 Load stream
=============

4.1 Records
-----------

The loader takes one 64-bit word in each cycle in which ``load_valid`` and
``load_ready`` are both high. Words form records. A record is a header word
followed by ``count`` data words. The header fields are given in the
following table.

=========  =========  ==========================================================
Bits       Name       Meaning
=========  =========  ==========================================================
[2:0]      slice      target slice, 0 to 7
[10:8]     memory     0 to 3: codebook 0 to 3; 4: stream; 5 to 7: none
[24:16]    address    first word address (codebooks use bits [23:16])
[41:32]    count      data words in the record, 0 to 512
=========  =========  ==========================================================

Other header bits are ignored. The loader writes data word ``i`` at
``address + i``, wrapping within the memory (512 words for the stream, 256
for a codebook). Data words of a record whose memory is 5 to 7 are taken and
dropped, under the same back-pressure as other records of that slice. A
record with a count of 0 is the header alone.

4.2 Back-pressure and ordering
------------------------------

The loader writes only into a disabled slice. While the target slice's
``ENABLE`` bit is set, ``load_ready`` is low for the record's data words and
``STATUS.load_wait`` is high. A header word is always accepted when the loader
is idle. ``load_ready`` is also low during core reset, and while
``mbist_mode`` is high. Because ``mbist_mode`` passes a synchronizer,
``load_ready`` is low from the fifth rising ``clk`` edge after ``mbist_mode``
rises.

A slice sees its load writes and its enable through equal pipeline delays,
so a write never meets a stream fetch on one SRAM. A write to stream word
``w`` with ``w < BUFFER_BITS/64`` also writes the slice's head register, so
the next strobe after a reload starts from the new stream head.

An APB write that sets bit K of ``ENABLE`` while a record for slice K is
taking data words stops the record. No data word is taken after the write
completes, and every word taken before it is written into the slice before
the slice sees its enable. ``STATUS.load_wait`` is then high, and the record
resumes when bit K is cleared.

A strobe during a record leaves the record as it is. The slice that the
record writes is disabled and ignores the strobe. A record that waits for an
enabled slice goes on waiting while that slice restarts from its head
register.

5 Strobe and streaming
======================

5.1 Start of a stream
---------------------

A strobe is ``cycle_start`` high at a rising edge of ``clk``. Every enabled
slice restarts its stream on each strobe, whatever it was doing: the pointer
returns to stream bit 0, the repeat values are cleared, the step counter is
loaded from ``STEPS_K``, and every instruction of the old stream that has not
reached the slice's output register is dropped. A disabled slice ignores the
strobe.

A strobe takes the values of ``ENABLE`` and ``STEPS_K`` that have reached the
slice. A strobe sampled after ``pready`` of a write to either register sees
the written value. For a strobe sampled while such a write is pending, the
order is free. A write to ``STEPS_K`` does not change a stream in progress.

The first instruction of the new stream reaches the pins at most 12 cycles
after the strobe's sampling edge. The strobe latency is counted from the
edge that samples ``cycle_start`` high to the edge at which the bench
samples the first new ``instK_valid`` high. At most four instructions of the
old stream can appear at the pins after the strobe's sampling edge. Strobes
may come back to back, in the middle of a stream, during a refill and after
the end of a stream. Of strobes back to back, the latency counts from the
last.

5.2 End of a stream
-------------------

After ``STEPS_K`` instructions the slice stops, ``STATUS.done`` bit K rises,
and ``instK_valid`` stays low until the next strobe. A step count of zero
issues nothing. Clearing bit K of ``ENABLE`` stops slice K: its
instructions not yet in its output register are dropped, no instruction of
slice K appears at any rising ``clk`` edge from the eighth after the ``pclk``
edge at which ``pready`` completes the write,
and it issues nothing until a strobe arrives while it is enabled again.
Disabling a slice clears its active bit and leaves its done bit.

5.3 Instruction bus
-------------------

``instK_valid`` is high for one cycle for each instruction, with
``instK_data`` valid in that cycle. ``instK_data`` is unspecified while
``instK_valid`` is low.

6 Memory BIST
=============

Memory BIST runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
r0) on all 48 macros in parallel, once with each of four data backgrounds,
where 0 stands for the background and 1 for its inverse. The backgrounds
are 0x0000000000000000, 0x5555555555555555, 0x3333333333333333 and
0x0F0F0F0F0F0F0F0F. A run takes 10,240 memory cycles and at most 200
cycles of pipeline.

A run starts when ``mbist_mode`` rises, when a core reset ends while
``mbist_mode`` is high, and on each write of 1 to ``MBIST_CTRL.start`` while
``mbist_mode`` is high. Such a write during a run starts the run again.
Starting clears every fail bit and ``STATUS.mbist_done``. A memory's fail
bit is set, and stays set, when any read returns other than the expected
pattern. At the end of a run ``STATUS.mbist_busy`` falls and
``STATUS.mbist_done`` rises. A fall of ``mbist_mode`` ends a run with
``mbist_done`` left low. The fail bits and ``mbist_done`` keep their values
after ``mbist_mode`` falls, until the next start or core reset.

While ``mbist_mode`` is high the slices neither fetch nor take load writes,
and streaming contents are lost, so the memories must be loaded again before
streaming. The registers are read and written as in the functional mode.
``STATUS``, ``MBIST_FAIL0`` and ``MBIST_FAIL1`` give the state of the run so
far, so a fail bit read as 1 during a run is final for that run, and a 0 is
final only once ``mbist_done`` is high. Writes to ``ENABLE`` and ``STEPS_K``
are taken, but every slice behaves as disabled and ignores strobes until
``mbist_mode`` falls. A slice that is enabled then starts only at its next
strobe. A strobe sampled at one of the first four rising ``clk`` edges after
``mbist_mode`` falls may be taken or ignored, and one sampled later is taken.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released after two ``clk`` edges.
Edge counts in this section from a change of ``rst_n`` or ``presetn`` hold
when the pin changes outside the setup and recovery window of the edge that
samples it and, for an assertion of ``rst_n``, earlier than the edge counted
by at least the delay of the reset's path to the flops, which is bounded by
one core period. Otherwise the event can come one edge later. While
the core is in reset, every slice stops and clears its pipeline, and
``ENABLE``, ``STEPS_K``, the loader and memory BIST return to their reset
values. Memory contents and the head registers are kept.

7.2 APB reset
-------------

``presetn`` is asserted asynchronously. It resets the APB bridge and
nothing in the core domain except the core end of the handshake.

7.3 Transfers at a reset
------------------------

The outcome of each reset for each kind of transfer is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 32

   * - Transfer
     - Core reset
     - APB reset
     - After the reset ends
   * - APB access
     - ends with ``pslverr`` and no effect, or with OKAY if performed
       before the reset (section 7.4)
     - ends with ``pslverr``, and a performed write stays (section 7.4)
     - completes normally from the time given in section 7.4
   * - Load record
     - the record is dropped, a word taken in the last two cycles before
       ``rst_n`` falls may or may not be written, and ``load_ready`` is low
       from the moment ``rst_n`` falls
     - none, the record continues
     - a word offered in the first cycle is taken, as a header word
   * - Stream or strobe
     - every slice stops, and every ``instK_valid`` is low from the first
       ``clk`` edge after ``rst_n`` falls
     - none, streams and strobes continue
     - every ``ENABLE`` bit is 0, so a strobe is ignored until a slice is
       enabled
   * - Memory BIST run
     - the run stops
     - none, the run continues
     - a new run starts at once if ``mbist_mode`` is high

7.4 Handshake across resets
---------------------------

Each reset is carried into the other domain. ``presetn`` resets the core
end of the handshake at once. ``rst_n`` reaches the ``pclk`` end through a
synchronizer, so that at a core reset ``pready`` and ``pslverr`` change only
after rising ``pclk`` edges. Both ends of the handshake stay in reset until
both domains have left reset. The core end stays in reset until it has seen
the ``pclk`` end's release flag low and then high again, through a
synchronizer. After a core reset alone the core end clears its acknowledge
only once the ``pclk`` end is in reset, so that no access completes because
of a reset. A reset pulse of either kind, even one shorter than a ``pclk``
period, therefore ends any access in progress, and no access is performed
after the reset ends unless it starts after the reset. An access is in
progress from its setup phase until ``pready`` is sampled high.

A core reset ends an access in progress with ``pslverr``, from the fourth
rising ``pclk`` edge after ``rst_n`` falls at the latest. An access that the
core end performed before ``rst_n`` fell can instead complete with OKAY,
with the read data of the cycle in which it was performed, and such a write
acts until the reset returns the registers to their reset values. An access
not yet performed has no effect.

An APB reset alone makes ``pready`` and ``pslverr`` high at once. It leaves
in place a write that the core end has performed, so software must treat a
write ended by an APB reset as done or not done. A register then holds
either its old or its new value. ``prdata`` is unspecified in an access
that ends with ``pslverr``.

These guarantees hold with ``clk`` running from each reset until three
``clk`` edges after the ``pclk`` end has left reset. With ``clk`` stopped
across the release, and an even number of accesses completed since the
reset before, the core end stays in reset and every later access waits
without ``pready`` until a reset is released with ``clk`` running.

The ``pclk`` end leaves reset at the third or the fourth rising ``pclk``
edge after ``presetn`` has risen. It is the fourth only if the first rising
``clk`` edge after ``presetn`` fell comes close to or after the first rising
``pclk`` edge after ``presetn`` rose, as after a pulse shorter than a
``clk`` period that ends shortly before a ``pclk`` edge. After a core reset
it leaves reset at the fifth rising ``pclk`` edge after ``rst_n`` has risen
or, if no rising ``pclk`` edge came while ``rst_n`` was low, at the fifth or
the sixth. After both resets the later edge applies. Until it leaves reset,
``pready`` and ``pslverr`` are high in every access phase, so an access in
that time ends at once with an error and no effect. An access whose setup
phase is sampled at the edge at which the ``pclk`` end leaves reset, or
later, completes normally.

7.5 Test clock domain
---------------------

The test clock domain has no reset pin. Its divider and sequencer are held
in reset while ``test_mode`` is low (section 8.1).

8 Test control
==============

8.1 Shift clocks
----------------

``test_clk`` is divided by two. The divider is held in reset while
``test_mode``, synchronized to ``test_clk``, is low, so its phase is fixed by
the ``test_clk`` edge at which ``test_mode`` is first sampled high.
The group clocks stop following ``clk`` as soon as ``test_mode`` rises,
without waiting for a ``test_clk`` edge, and the rule on bus changes below
holds from then on.
``shift_clk0`` rises on rising edges of ``test_clk``, ``shift_clk1`` lags it
by one ``test_clk`` half period, and ``shift_clk2`` and ``shift_clk3`` are
their inverses. The four shift groups therefore shift at 0, 1.25, 2.5 and
3.75 ns of each 5 ns shift cycle. ``capture_clk`` is ``shift_clk0``.
``shift_phase`` is high in the ``test_clk`` cycle that follows each rising
edge of ``shift_clk0``, so the tester reads the shift phase from the pin.
In the test modes ``instK_data`` and ``instK_valid`` change only at rising
edges of the clock of shift group K mod 4, and at the common capture edge.

8.2 Shift and capture switching
-------------------------------

A sequencer on ``test_clk`` drives the internal scan enable of each group
and the group clock gates. The tester changes ``scan_enable`` only after the
last shift or capture it needs, and then waits 16 ``test_clk`` cycles before
it relies on the new mode. When ``scan_enable`` falls, the sequencer closes
the four group gates after equal numbers of edges, lowers the internal scan
enable, selects ``capture_clk``, gives every group exactly one capture edge,
and closes the gates again. When ``scan_enable`` rises, it raises the
internal scan enable, selects the shift clocks and reopens the gates so that
group 0 shifts first. In scan shift, each shift cycle moves every chain by
one bit.

The edge counts at a change are fixed. After ``scan_enable`` falls, the
shift cycle in progress and every shift cycle that begins at one of the next
three rising edges of ``test_clk`` are completed, then no group shifts until
``scan_enable`` rises. Counting rising edges of ``test_clk`` from the first
after the change, the common capture edge is the eighth or the ninth,
whichever is a rising edge of ``capture_clk``. After ``scan_enable`` rises,
shifting resumes at the first rising edge of ``shift_clk0`` that is the sixth
or a later rising edge of ``test_clk`` after the change. The tester counts the extra shift cycles in
its load and unload.

8.3 Scan chains
---------------

The top has eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain k
passes the top's group 0 flops, slice 0 and slice 4 chain k, a lockup latch,
group 1 and so on to slice 3, slice 7 and ``scan_out[k]``. The chain order is
delivered as a hand-off file. Scan flops invert their output, so a chain
holds each bit inverted or true according to its position in the order.

9 Slice partition ports
=======================

Every functional slice input and output, the reset included, is registered
at the slice edge. ``test_mode`` and ``scan_enable`` are static within a mode
and hold the SRAM clocks and enables off directly. The slice's ports are
given in the following table. ``rst`` is synchronous and active
high.

=====================  ======  =====  ==================================================
Port                   Dir     Width  Function
=====================  ======  =====  ==================================================
``clk``                in      1      group clock
``rst``                in      1      synchronous reset
``cycle_start``        in      1      strobe, one cycle
``cfg_enable``         in      1      slice enable
``cfg_step_count``     in      16     steps of the stream
``load_valid``         in      1      load write
``load_mem``           in      3      0 to 3: codebook; 4: stream
``load_addr``          in      9      word address
``load_data``          in      64     word
``bist_mode``          in      1      macros belong to memory BIST
``bist_en``            in      1      BIST access in this cycle
``bist_we``            in      1      BIST write
``bist_addr``          in      8      BIST address
``bist_background``    in      2      data background 0 to 3
``bist_invert``        in      1      inverse of the background
``bist_compare``       in      1      compare the read data of this access
``bist_clear``         in      1      clear the fail bits
``bist_fail``          out     6      sticky fail bit of each memory
``stat_active``        out     1      streaming
``stat_done``          out     1      all steps issued
``inst_data``          out     256    instruction
``inst_valid``         out     1      instruction valid
``test_mode``          in      1      static test mode
``scan_enable``        in      1      group scan enable
``scan_in``            in      8      scan chain inputs
``scan_out``           out     8      scan chain outputs, low in the RTL
=====================  ======  =====  ==================================================

Between a slice port register and the strobe, the slice adds its own
pipeline, and the top adds one input register, one spine register and one
bus register, so that the strobe latency of section 5.1 holds at the pins.
