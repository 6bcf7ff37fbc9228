.. ===========================================================================
.. t21_whole_signoff.rst : S13 and T21, the whole run at commit 239d541
.. ===========================================================================

==============================================
S13 and T21: the whole run at commit 239d541
==============================================

``make signoff RECORD=--record THREADS=12`` ran from a clean clone of commit
239d541 into an empty build folder. The slice's stages and the top's stages
up to placement were built first by ``make slice-final top-place`` at commit
798c640, in the same folder; no input of those stages differs between the
two commits (their content stamps were kept, and ``make signoff`` found them
up to date). The top's clock tree is T20a's (see "T20: the top's clock tree
against extraction"). The run used the sequential step list of that commit.
Tree stage experiments ran beside it at 4 to 8 threads, which slowed it but
does not change its results at a fixed thread count.

1 Slice (S13)
=============

``signoff`` gave SIGNOFF PASS for the slice, 27 checks passed, among them
goals (the outline of 13,200.8 um2 against 13,210). Its figures equal S11's
to the fourth digit: setup +14.4 ps, hold +11.4 ps, 24.69 mW. The shift
workload's power and IR variant passes.

2 Top (T21)
===========

The stages gave the following figures, in ps (SS / FF).

===============================  ==============================  =====================
Stage                            Setup                           Hold
===============================  ==============================  =====================
Clock tree, after repair         +16.7 / +82.5                   +16.5 / +3.6
Global route, before repair      +36.6 / +203.1                  -32.9 / -68.2
Global route, after repair       -0.6 / +193.3                   -10.2 / -24.4
Before the ECO (extracted)       -13.3 / +190.7                  -2.5 / -24.4
After the ECO's repairs          -13.3 / +190.6                  +20.3 / +5.0
Finish (extracted)               -11.9 / +191.0                  +21.2 / +4.0
===============================  ==============================  =====================

Global route's hold repair inserted nothing: its first endpoint, the
loader's ``record_address[3]``, could not take delay within the setup margin
(RSZ-0064). Detailed routing ended with no violation in 1 h 24 min. The
ECO stage's first try stopped at DRT-1231 on
``u_bus_register5.inst_data[211]$_DFF_P_/SE``, the pin of T16's first try,
and the retry routed clean. The cells within 1.5 um of that flop are the
same, at the same places, in the routed and the ECO databases, so the ECO
did not touch its neighbourhood, and the cause is still not found.

``make top-signoff`` gave SIGNOFF FAIL, with 26 checks passed, and the
following lines among its results::

    OPEN  electrical   13 of 25 items passed
      fail slew/func/SS: 2 pins over; worst wire3633/A 0.3419 ns (at most 0.32), wire3722/A 0.3206 ns
    OPEN  slack        70 of 72 items passed
      fail setup/func/SS: -0.007498 ns (at least 0), load_data[8] to u_loader.write_data[8]$_DFF_P_/D;
           7 of 7067 endpoints miss, by 0.02206 ns in all
    FAIL  clocks       41 of 42 items passed
      fail pending/*: nothing fails under the pending row iseq_top:clocks: remove the row

The clocks check failed only because its pending row from T19 stood while
every item passed: port skew 42.2 ps at SS (limit 44.4, at
``u_loader.pending_valid``), clock slew 42.6 ps at TT (limit 60). The row is
removed. The figures against T19's are given in the following table.

==================  ==========================================  ==========================================
Figure              T19                                         T21
==================  ==========================================  ==========================================
Setup, worst        +8.8 ps                                     -7.5 ps at SS in func and mbist
Hold, worst         -2.4 ps at FF in shift                      +3.75 ps at FF in shift
Port skew, clk      45.6 ps at SS (bus register 7, early)       42.2 ps at SS (loader, late)
Clock slew          62.3 ps at TT                               42.6 ps at TT
Slew                0.3394 ns at 2 pins                         0.3419 ns at 2 pins
Power, IR           208.05 mW, 0.87%                            208.18 mW, 0.82%
DRC                 0 on 267 of 1,332 windows                   0 on 267 of 1,332 windows
Cell area           1,808.7 um2                                 1,852.4 um2
==================  ==========================================  ==========================================

LVS, equiv, rtl, gatesim, bench, coverage (99.6% of lines, 99.5% of
branches), mutants (93.3%, 85.0% in control), power, IR, routing and the
rest passed.

3 Causes
========

Setup at SS on ``load_data`` into the loader. The path that misses
(-7.5 ps, 7 endpoints) is the input buffer and three hold cells::

    445.0  948.4 v input external delay
     78.9 1030.2 v hold4028/Y (HB4xp67_ASAP7_75t_L)
     80.9 1111.1 v hold2872/Y (HB4xp67_ASAP7_75t_L)
     51.2 1162.3 v input1813/Y (BUFx2_ASAP7_75t_L)
    144.5 1306.8 v hold4029/Y (HB4xp67_ASAP7_75t_L)

The loader's registers no longer stand late at SS: extracted, its port
registers lie +4.7 to +42.6 ps from the clock's mean at SS and 0 to +35.1
ps at FF (T19: up to +40.5 at SS). Their leaves are wire-heavy (long leaf
wires on M4), so they stand later against the mean at FF, where the cells
are fast and the wires are not, than at SS. Their hold at FF needs delay
that their setup at SS, counted from the early capture clock against the
late reference, cannot give. T20b's taps for late port leaves put these
leaves on a tap beside them and stood within -33.4 to +31.9 ps at global
route, but were not routed.

Slew at two repeater inputs. ``wire3633/A`` (0.3419 ns at SS) and
``wire3722/A`` (0.3206 ns) end runs of 164 um of M3 from the north edge
channel to the spine, which global routing's closure of M3 in the east
channel did not keep off M3. Their repeaters stand in the east strip
(x = 350.46 um), where legalisation moved them from the channels beside
the slices, which hold no rows, so each run is longer than the 120 um at
which electrical repair splits a wire.

4 Checks
========

The project's checks ran on the run's final databases (``make checks-final``
in the run's folder, beside the top's sign-off) and gave the results in the
following table.

=========================  ==============================  ==============================
Check                      T19                             T21
=========================  ==============================  ==============================
Flat timing                FAIL, setup -33.0 ps at SS,     FAIL, setup -12.8 ps at SS
                           hold -3.9 ps at FF              (loader inputs), hold -1.3 ps
                                                           at FF; 37 endpoints in all
Shift-group offsets        FAIL, 151.5 ps (limit 150)      PASS, 54.4 ps (group 3 at FF)
Hold buffers, top          PASS, 7.48%                     PASS, 9.38% (1,703 cells)
Hold buffers, slice        PASS, 4.37%                     PASS, 4.37%
SLVT share                 PASS, 9.2% and 7.5%             PASS, 9.2% and 7.3%
Scan flush, both levels    PASS                            PASS, 8 of 8 chains each
Scan order, four-state     PASS                            PASS
MBIST on final netlists    PASS                            PASS, planted fault seen
Scan enable spacing        PASS                            PASS
=========================  ==============================  ==============================

The shift clocks, balanced at their multiplexers, took the offsets from
151.5 ps to 54.4 ps. The flat setup that remains is on the loader's inputs,
5.3 ps worse than at the top's sign-off; the two references were not
compared. The top's hold buffers rose from 7.48% to 9.38%. They were not
classed by endpoint in this run. The likely cause is that the slices' pins
now come about 35 ps earlier against the bus registers that capture the
slices' outputs.

5 Not done
==========

- The taps for late port leaves (495abc1) were not in this run; T20b took
  them to global route only.
- The route stage's hold repair was left as it was, on global routing's
  estimate of the clock trees (see "T20: the top's clock tree against
  extraction").
- The slew at ``wire3633/A`` and ``wire3722/A``: the route guides of the two
  runs were not read, so why global routing's closure of M3 did not hold
  them is not known.
- The DRT-1231 cause is not found; the retry stays in the ECO stage.
