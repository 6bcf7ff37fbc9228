.. ===========================================================================
.. s5_slice_placed.rst : slice placed at 384 bits, grid pitch chosen
.. ===========================================================================

==================================
S3 to S5: slice placed at 384 bits
==================================

S3 and S4 placed the slice after its pointer loop was rebuilt as an OR of
the positions that step onto each pointer bit. S3 missed by 9.3 ps; S4, with
the denser power grid below, met setup at +10.9 ps. S5 is the same flow on
commit 0c3f0d7, with ``BUFFER_BITS`` at 384 and the slice reset registered.
A clean rebuild into an empty build folder reproduced S5's figures exactly
in 9 minutes 14 seconds (``make BUILD=/tmp/cleanbuild slice slice-gate
slice-check-floorplan slice-check-floorplan-fault``).

The floorplan stage prints the core size it derives::

    standard cells           2574.6 um2
    scan flop growth          161.6 um2  (2217 flops to SDFH)
    macros                   4213.4 um2
    taps (estimate)            51.2 um2
    core at 56%            12501.5 um2  (79.06 x 158.12 um)

and the floorplan check reads::

    PASS utilization 55.93% at the floorplan (56.15% placed)
    PASS scan chains: 8 of 277 277 277 277 277 277 277 278
    FLOORPLAN PASS

The paths nearest to failing in S5 are the scan enable tree (+8.0 ps), the
refill decision from ``u_fetch.buffer`` to the stream SRAM address and
clock-gate enable (+32.2 ps, an OR reduction five cells deep), ``test_mode``
to a codebook SRAM (+32.5 ps) and the pointer to the window register
(+33.1 ps, about 230 ps of it in fanout buffers).

The slice's share of the IR limit is 0.3%. An OpenROAD estimate on the
placed slice, with default activity and the SRAMs at their Liberty power
(an estimate, well below the functional peak), compared these grids.

============  ============  =========  ==========================================
M5 pitch um   M6 pitch um   Drop       Global route
============  ============  =========  ==========================================
1.35          5.4           0.16%      congested, abandoned after 30 iterations
2.7           2.7           0.22%      not run
2.7           1.35          0.21%      not run
1.8           2.7           0.17%      0 overflow (M3 57%, M5 33%, M6 3.4%)
============  ============  =========  ==========================================

The last was kept. It costs setup at global route (-38.9 ps against -24.9 ps
with the stock pitch). The sign-off IR analysis at the functional peak is
still to be run.

=====  =========  =======  =======  =========  ======  =====
Run    WNS ps     TNS ns   Hold ps  Area um2   Cells   SLVT
=====  =========  =======  =======  =========  ======  =====
S3     -9.3       -0.45    -2.2     6,873      21,530  10.5%
S4     +10.9      0        -2.3     6,839      21,109  6.8%
S5     +8.0       0        -2.2     7,055      22,793  9.3%
=====  =========  =======  =======  =========  ======  =====

Synthesis of S5 gave 22,209 cells with the six SRAMs (2,217 flops) against
the estimate of 22,000, and the same RTL at 320 bits gave 19,230, which set
``BUFFER_BITS`` to 384.
