.. ===========================================================================
.. t26_eco_both_references.rst : T26, the ECO on both references
.. ===========================================================================

===========================================
T26: the ECO repaired to both references
===========================================

T25's sign-off missed hold by 0.071 ps at FF in shift, from ``load_valid``
into ``u_loader.record_address[8]``. Its ECO had repaired the test-mode
input budgets to the register nearest the flat mean alone, and for
``shift_clk3`` the top's own mean, from which sign-off counts them, lay
7.5 ps earlier at FF. Commit f129b13 makes the ECO meet both references.
On T25's routed database, before any repair, the ECO's session with the
new constraints read that endpoint at -2.70 ps on ``shift_clk3``.

T26 is ``make top-final`` at commit f129b13 over a copy of T25's build
folder, whose content stamps redid the top from its ECO stage, then
``make top-signoff RECORD=--record`` and the project's checks named
below, each run alone. It is not a whole run: the power and IR variants,
the hand-off and the slice's checks were not run again, and the four-state
and MBIST netlist checks and the shift-group offsets ran as listed.

The ECO's first try stopped at DRT-1231 on ``u_loader.remaining[7]$_DFFE_PP_/SI``
in its second optimization iteration, the same pin as in T25, on the same
routed database, after a hold repair that logged 127 insertions where
T25's logged 186. The retry routed
clean in 50 minutes, 45 of them in detailed routing.

=================================  ==============  ==============
ECO stage, ps, SS / FF             Setup           Hold
=================================  ==============  ==============
Before the ECO (extracted)         +20.6 / +194.3  -9.5 / -16.4
After the ECO's hold repair        +16.5 / +194.3  +12.4 / +5.0
Finish (extracted)                 +15.3 / +194.1  +10.8 / +2.8
=================================  ==============  ==============

Sign-off's slack check passes all 72 items. Over its reports the worst
setup slack is +17.9 ps (func, SS) and the worst hold slack +3.1 ps
(capture, FF). Sign-off reads SIGNOFF FAIL iseq_top, 26 passed, DRC
(267 windows) and LVS among them; power, IR and levels failed to run::

    ERROR power        0 of 1 items passed, 476 s
            error run: macro.report: there is no file build/iseq_slice/signoff/report.json

T26's build folder was copied from T25's without the slice's sign-off
folders, and these three checks read the slice's report. It is a fault of
the run's set-up, not of the design, and it is not a pass. With S15's
report copied in, ``signoff run signoff/iseq_top.toml --only
power,ir,levels`` passed all three on T26's databases (power 208.53 mW,
IR 0.713% on VDD and 0.806% on VSS), which reads SIGNOFF PARTIAL.

The project's checks on T26's final netlists:

=====================  ======================================================
Check                  T26
=====================  ======================================================
Flat timing            PASS: 3.1 ps worst slack (hold, capture, FF); func
                       setup +10.2 ps at SS
Scan flush, top        8 of 8 chains, 20,021 captured bits compared, 0 wrong
Four-state, netlist    0 unknown outputs
MBIST, top netlist     clean run and planted fault as expected
Shift-group offsets    52.7 ps worst deviation (group 3, SS), limit 150 ps
Vt mix, top            8.0% SLVT, limit 35%
Hold buffers, top      6.45% (1,600 cells, 116.7 of 1,809.4 um2), limit 10%
=====================  ======================================================

The hold-buffer check counts 1,600 cells. The ECO's own line in
``8_1_eco_2.log`` reads "ECO: 195 new cells, 0 resized, 0 moved", which
with the 1,405 of T25's routed database gives the same 1,600, and a count
by name on T26's routed and final databases gives 1,600 too. Only the
resizer's RSZ-0032 line reports fewer (127 hold buffers). In T25 the two
lines agreed (186). Why the resizer's figure is lower in T26 was not
traced. Not run on T26: the power and IR variants, the hand-off, the scan
enable spacing and scan order checks, and the slice's checks, whose inputs
are unchanged from T25.
