.. ===========================================================================
.. t16_whole_signoff.rst : T15, and the first whole make signoff run
.. ===========================================================================

==========================================================
T15, S11 and T16: the first whole run of ``make signoff``
==========================================================

T15: the ECO stage on T13, cut off
==================================

Commit 4877a79 put the ECO stage back between routing and the finish
stage, changed so that the cells placed before it are held in place while
the new ones are legalised, and only the changed nets and the small nets
of the cells beside new cells are routed again. Run T15 took a copy of
T13's routed database through it at 7 threads. Before detailed routing the
stage had added 90 cells (3 clock leaf buffers, 8 slew buffers and 79 hold
buffers) and moved none, and the flow's estimate read setup +12.4 ps and
hold +6.7 ps at slow and +0.4 ps at fast.

The first try stopped in detailed routing with DRT-1231 at
``u_bus_register5.inst_data[211]$_DFF_P_/SE``, whose net (17 pins) had
kept its wires. The second try, with that pin's nets routed again, was in
its first detailed routing iteration when the machine that ran it was
replaced, and its build folder was lost with it. T15 has no result.

The whole run
=============

``make signoff RECORD=--record THREADS=12`` ran in a fresh clone of commit
4877a79 with an empty build folder. The step loop was held before
top-final, and ``make top-place`` and then ``make top-final`` (both at 12
threads, in the same build folder) were started beside the slice's
sign-off steps as soon as their inputs were built, so that the session's
time would hold the run. The loop then found top-final up to date. The
commands and thread count are the loop's own, so the databases are those
that the loop alone would have built. The steps' wall times were:

======================  ==============  ===================================
Step                    Time            Result
======================  ==============  ===================================
slice-final             3,795 s         PASS
slice-signoff           886 s           SIGNOFF PASS, 26 passed
slice-signoff-shift     514 s           SIGNOFF PARTIAL, power and IR
                                        passed (the loop's own figure,
                                        8,145 s, counts its hold)
top-place               about 310 s     from synthesis, beside
                                        the end of slice-final
top-final               about 8,090 s   PASS, beside the slice's sign-off
handoff                 69 s            PASS
top-signoff             2,495 s         SIGNOFF FAIL (see below)
top-signoff-odd         424 s           SIGNOFF PARTIAL, power and IR
                                        passed
top-signoff-shift       391 s           SIGNOFF PARTIAL, power and IR
                                        passed
top-signoff-shift-odd   369 s           SIGNOFF PARTIAL, power and IR
                                        passed
checks-final            1,896 s         FAIL, 1 of 12 checks (flat timing)
======================  ==============  ===================================

The whole run took 5 hours 10 minutes from the empty build folder. The
loop's summary (``build/signoff.log``) names top-signoff and checks-final
as its failed steps. ``make checks-final`` was also run once by hand in the
same build folder while the loop ran the power variants, to read its
figures early, and gave the same figures as the loop's own run. A PARTIAL verdict is what a run with
``--only power,ir`` gives, and counts as a passed step.

S11: the slice
--------------

The slice rebuilt at 12 threads gives the same sign-off result as S10 at
8 threads, with small differences in the router's result:

==================================  ==================  ==================
Figure (runs/signoff.csv)           S10                 S11
==================================  ==================  ==================
Setup slack                         +14.4 ps            +14.4 ps
Hold slack                          +11.36 ps           +11.38 ps
Power, functional peak              24.6907 mW          24.6906 mW
Wire length                         231,439 um          231,443 um
==================================  ==================  ==================

T16: the top
------------

Placement read +5.9 ps of setup and -6.3 ps of hold with ideal clocks.
The clock tree (+18.2 ps, and +3.9 ps of hold at fast) and global routing
(-0.5 ps and +4.8 ps, no overflow) repeat T13's figures at 12 threads. Detailed routing ended with no
violation after 56 minutes (25.3 GB peak).

The ECO stage's first try stopped with DRT-1231 at the same scan enable
pin as T15's, ``u_bus_register5.inst_data[211]$_DFF_P_/SE``, so the fault
does not depend on the thread count. The second try routed
that cell's nets again and ended with no router violation. In the
stage's own reports (extracted parasitics, ``flow.sdc`` with
``flow_eco.sdc``):

==================================  ==================  ==================
Item                                Before the ECO      After its repairs
==================================  ==================  ==================
Setup at slow                       +13.5 ps            +13.5 ps
Hold at slow                        -30.3 ps            +5.6 ps
Hold at fast                        -20.2 ps            +1.0 ps
New cells                           --                  94 (3 leaf, 8 slew,
                                                        83 hold buffers)
Nets routed again                   --                  182 changed, 695
                                                        beside
==================================  ==================  ==================

The finish stage's extraction of the routed result (``flow.sdc`` alone)
reads setup +13.7 ps at slow, hold +7.4 ps at slow and -1.8 ps at fast
(load_data[60] into the loader), and slew 0.539 ns at ``wire3626/A``
against 0.32 ns, where the ECO had found 0.336 ns:

.. code-block:: text

   wire3626/A                            320.00  539.39 -219.39 (VIOLATED)
   wire3625/A                            320.00  400.17  -80.17 (VIOLATED)
   wire3668/A                            320.00  367.98  -47.98 (VIOLATED)
   wire3677/A                            320.00  350.46  -30.46 (VIOLATED)
   wire3761/A                            320.00  333.95  -13.95 (VIOLATED)

The ECO's electrical repair made these worse. Before it, each of these
runs was driven by a BUFx12 repeater (``wire2173`` for ``wire3626``).
After it, a new BUFx2_ASAP7_75t_SL (``wire4868``) stands beside that
repeater and drives the whole run. The stage reads extracted parasitics
and estimates none, and the resizer warned before its repair that it had
none for the nets it makes (EST-0027, "no estimated parasitics. Using wire
load models"), which would let it size the new buffer without its wire's
load.

T16's sign-off run (``make top-signoff`` in the loop, 12 threads, 2,495 s)
ended SIGNOFF FAIL on two pending rows under which nothing failed any
more, ``iseq_top:clocks`` and ``iseq_top:record`` (both since removed), and
OPEN on slack and electrical. 26 checks passed, among them drc (the deck
on 267 of 1,332 windows), equiv, rtl, lvs, crossings, power (208.2 mW) and
ir (0.71% VDD, 0.84% VSS at the even bump parity). Against T13:

==================================  ==================  ==================
Item (sign-off)                     T13                 T16
==================================  ==================  ==================
Setup, worst mode and corner        +13.8 ps            +15.0 ps
Hold, func at SS                    -11.9 ps            +9.5 ps
Hold, shift at SS                   -22.0 ps            +21.3 ps
Hold, capture at SS                 -29.1 ps            +7.4 ps
Hold, func at FF                    not recorded        -0.7 ps, 3 of
                                                        7,054 endpoints
Clock slew at TT                    101 ps, 2 pins      met
Slew at repeater inputs (SS)        0.336 ns, 4 pins    0.539 ns, 5 pins
Power, functional peak              208.1 mW            208.2 mW
IR drop, VDD and VSS                0.71%, 0.84%        0.71%, 0.84%
==================================  ==================  ==================

The hold miss at FF is on input paths (load_data[60] into
``u_loader.write_data[60]`` the worst), which the ECO's repair had left at
+1.0 ps on its estimate with the message "Unable to repair all hold checks
within margin", and the extracted routes read 1.7 ps less.

The five slew misses are the long runs named above. Each joins a buffer
in the spine to one in an edge row, 170 to 182 um apart (x plus y, in
T16's final database), through a channel beside the slices: three through
the channel between slices 1 and 2 and two through the east edge channel.
Beside the slices no row stands between the spine's rows (up to y = 188.5
um) and the edge rows (from y = 351.3 um), and likewise in the south half
(queried at x = 178.8, 180.9, 351.4 and 354.0 um), so neither the flow's
120 um wire split nor a repeater halfway can be placed there. The
next attempt has to give these runs less resistance or a place for a
repeater in the channel, and the ECO's electrical repair has to estimate
the parasitics of the nets it makes. T12's extracted 5.7 to 6.1 kOhm over runs of
about 185 um (about 32 Ohm per um) fit M3's 36 Ohm per um in the
platform's RC figures, against 12.5 on M7, so M7 or a wire three times as
wide would cut the runs' resistance about threefold.
The installed OpenROAD has no layer range per net, but it has non-default
rules (``create_ndr``, ``assign_ndr``).
Two scratch sessions on T16's routed database (not committed) showed that
``estimate_parasitics -placement`` before the repair replaces the
extracted parasitics, after which the runs no longer read over the limit,
and that ``estimate_parasitics -global_routing`` is refused there
(EST-0005), since the stage reads routed wires and no global routes.

The top's row in runs/signoff.csv is written by this run.

The project's checks
--------------------

``make checks-final`` on the final databases of S11 and T16:

==================================  ==================  ==================
Check                               T13                 T16
==================================  ==================  ==================
Scan flush, slice                   8 of 8 chains       8 of 8 chains
Scan flush, top                     8 of 8, 20,021      8 of 8, 20,021
                                    bits compared       bits compared
Scan order hand-off                 8 chains            8 chains
Four-state, RTL and netlists        no unknown          no unknown
Scan enable spacing                 3.750 ns            3.750 ns
Shift-group offsets                 145.5 ps            145.1 ps
SLVT share, slice and top           9.2%, 7.3%          9.2%, 7.3%
Hold-buffer area, top               9.24%               9.65%
Flat timing, setup                  -22.0 ps            -20.1 ps
Flat timing, hold                   -7.2 ps             -0.2 ps
==================================  ==================  ==================

Flat timing fails as on T13, by 20.1 ps of setup in func and mbist at SS
from load_data into ``u_loader.record_address[8]``, since the port budget
counts from the clock's mean arrival over the slices' registers too, and
by 0.2 ps of hold at FF in shift at four instruction bus outputs. The
ECO's 83 hold buffers take the top's hold-buffer area to 9.65% of its
cell area against the limit of 10%.

Open after the whole run
========================

* Hold at FF (-0.7 ps, 3 endpoints) and slew at the five channel runs
  (0.539 ns) in T16's sign-off, listed in signoff/pending.
* Flat timing (-20.1 ps setup, -0.2 ps hold).
* DRT-1231 at the same scan enable pin in the ECO stage's first try of
  T15 and T16. The stage's retry handles it, at the cost of about 15
  minutes, and the cause is not traced.
