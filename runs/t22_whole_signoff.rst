.. ===========================================================================
.. t22_whole_signoff.rst : S14 and T22, the whole run at commit 94bfedb
.. ===========================================================================

==============================================
S14 and T22: the whole run at commit 94bfedb
==============================================

``make signoff RECORD=--record THREADS=12`` ran from a clean clone into an
empty build folder. It began at commit e468097; the slice's stages and the
top's up to placement ran then (``make slice-place``, then ``make
top-place`` beside the run's slice steps, both at 12 threads), and the clone
was moved to commit f2c2f57 and then to 94bfedb before the top's ECO stage,
the only stage whose inputs those commits change. Every stage's inputs
therefore equal those of commit 94bfedb. The step summary's count of failed
steps read 0 of 10 in this run, though three steps failed: the script
looked for its markers through the build link without following it
(fixed in the commit after this record's figures; it now counts them).

Results, from ``build/signoff.log`` and each step's output:

===========================  ===========================================================
Step                         Result
===========================  ===========================================================
slice-final, slice-signoff   SIGNOFF PASS iseq_slice, 27 passed (S14; S13's figures)
slice-signoff-shift          power and IR pass
top-final                    routed, no router violation; ECO retried once on DRT-1231
top-signoff                  SIGNOFF FAIL: 27 passed; slack FAIL only on the pending row
                             (every slack item passes); electrical OPEN (one pin)
top variants (odd, shift)    power and IR pass (208.26 mW odd, 199.36 mW shift)
checks-final                 all pass but the top's hold-buffer area (10.31%)
handoff                      FAIL at the top's model check (one driver without
                             parasitics in the hand-off SPEF)
===========================  ===========================================================

Top stage figures, in ps (SS / FF), from the stage logs:

===============================  ==============  ==============
Stage                            Setup           Hold
===============================  ==============  ==============
Clock tree, after repair         +8.8 / +40.8    +3.2 / +3.6
Global route, before repair      +30.1 / +191.9  -77.7 / -120.5
Global route, after repair       +5.5 / +192.8   +13.0 / +4.3
Before the ECO (extracted)       +7.7 / +189.6   -8.2 / -2.9
After the ECO's repairs          +7.7 / +189.6   +15.2 / +5.0
Finish (extracted)               +7.3 / +189.2   +18.7 / +3.5
===============================  ==============  ==============

Sign-off's figures (runs/signoff.csv): setup +8.95 ps, hold +3.535 ps,
cell area 1,875.95 um2, power 208.265 mW. Global route's hold repair
inserted 1,004 buffers (T21: none, blocked by the loader); the ECO added
38 hold cells and, by its new slew repair, resized two drivers from
BUFx6f to BUFx12f. Its setup repair did not run (setup +7.7 ps, above its
5 ps margin). Detailed routing took 1 h 25 min; the ECO's first try
stopped at DRT-1231 on ``u_bus_register5.inst_data[211]$_DFF_P_/SE``, the
pin of every earlier run, and the retry routed clean.

Against T21: setup at SS went from -7.5 to +8.95 ps and the loader's
input paths meet timing; the slack row is removed. Flat timing passes
(0.0 ps worst, hold in func at FF; T21: -12.8 ps), and its row is removed.
The shift-group offsets read 39.5 ps (T21: 54.4). The top's hold buffers
rose from 9.38% to 10.31% and fail their check. Slew fails at one pin,
``wire3809/A``, 0.3265 ns: its cause and fix are in "T22b: the runs of M3
at the die's east edge". The hand-off's top model check stopped on one
clock driver without parasitics; that was not traced.

Not done: the hold buffers were not classed by endpoint; the handoff
failure was not traced; no whole run has commit a161d93's obstruction.
