.. ===========================================================================
.. index.rst : table of implementation runs
.. ===========================================================================

==========================
Soria-ISEQ run records
==========================

Every implementation run that decided something is listed in the following
table, failed ones too, with a record of its own where one was written.
Slack is at the SS corner in func mode, with 5% derates and 26.7 ps setup
uncertainty, scan flops and clock gates in. Clocks are ideal at placement,
so hold before the clock tree is indicative only. SRAM figures rest on the
kit's typical-only model and are estimates. Overflow at placement is the
global placer's density overflow, not routing overflow.

====  =====  ====================  ===============  =======  ======  =======  ==========  ===  ========  ======
Run   Level  Source                Stage            WNS ps   TNS ns  Hold ps  Overflow    DRC  Area um2  Cells
====  =====  ====================  ===============  =======  ======  =======  ==========  ===  ========  ======
S1    slice  RTL before d60ded8    place            -190.4   -195.6  -2.2     0.099       --   7,317     24,891
S2    slice  RTL before d60ded8    place            +4.3     0       -3.2     0.099       --   7,279     25,012
S3    slice  RTL before 0c3f0d7    place            -9.3     -0.45   -2.2     0.099       --   6,873     21,530
S4    slice  RTL before 0c3f0d7    place            +10.9    0       -2.3     0.098       --   6,839     21,109
S5    slice  0c3f0d7               place            +8.0     0       -2.2     0.0997      --   7,055     22,793
S6    slice  0c3f0d7               cts              +10.8    0       +12.7    --          --   --        24,644
S6a   slice  0c3f0d7               global route     -75.0    -1.13   +8.8     1 (centre)  --   --        24,968
S7    slice  0c3f0d7               route, sign-off  -8.1     -0.016  +10.7    0           0    7,237     --
S8    slice  0c3f0d7, margins      route, sign-off  +14.4    0       +11.4    0           0    --        25,093
T1    top    857b7cd, scratch SDC  place            +64.5    0       -1.5     0 (GR)      --   1,510     8,129
T2    top    26c9133, flow.sdc     place            -222.0   -269.0  -6.4     --          --   1,527     8,202
T3    top    flow.sdc fixed        place            +5.4     0       -6.7     --          --   1,512     8,140
T4    top    scratch slice views   cts, stopped     -1317.4  --      -552.8   --          --   --        --
S9    slice  4f92567               route, sign-off  +14.4    0       +11.4    0           0    7,279     25,093
T5    top    scratch, a0f0102      cts, repair      -35.8    -0.07   -83.4    --          --   --        13,025
T6    top    0a3a938               cts              +10.1    0       +4.5     --          --   1,660     9,231
T7    top    0a3a938               route, sign-off  met      0       -554.6   0           0    1,803     11,043
T8    top    4d9e677               cts, stopped     +8.2     0       -37.4    --          --   1,657     9,250
T9    top    8ffc74e               global route     +9.0     0       +4.8     0           --   --        --
T10   top    f83476d (as T9)       route, stopped   +9.0     0       +4.8     0           --   --        --
T11   top    ea39ebb to 47652b6    GR, stopped      +17.0    0       -43.4    0           --   --        --
S10   slice  921a34b, RTL ea39ebb  sign-off         +14.4    0       +11.4    0           0    7,279     25,093
T12   top    921a34b               route, sign-off  met      0       -101.3   0           38k  1,835     10,735
T12e  top    T12 with an ECO       route, partial   -50.3    -0.17   -104.4   0           --   1,843     10,808
T13   top    7b802ad               route, sign-off  +13.8    0       -29.1    0           0    1,848     10,748
T14   top    T13 with 30f0958 ECO  route, flow      -38.7    -0.40   +1.0     0           --   1,865     10,908
T15   top    T13 with 4877a79 ECO  ECO, cut off     +12.4    0       +0.4     --          --   --        --
S11   slice  4877a79, whole run    sign-off         +14.4    0       +11.4    0           0    7,279     25,093
T16   top    4877a79, whole run    route, sign-off  +15.0    0       -0.7     0           0    1,858     10,841
S12   slice  fee7fa2               sign-off         -0.9     -0.001  +8.9     0           0    7,262     25,059
T17   top    febd79b on S12        cts, stopped     -793.8   -3.38   +3.7     --          --   1,781     10,309
T18   top    8512f57 on S11        cts, stopped     +4.6     0       +4.8     --          --   1,710     9,579
T19   top    e2d0dc0 on S11        route, sign-off  +8.8     0       -2.4     0           0    1,809     10,380
T20a  top    239d541 on S11        global route     -0.6     -0.001  -24.4    --          --   --        --
S13   slice  239d541, whole run    sign-off         +14.4    0       +11.4    0           0    7,279     25,093
T21   top    239d541, whole run    route, sign-off  -7.5     -0.022  +3.75    0           0    1,852     10,823
S14   slice  94bfedb, whole run    sign-off         +14.4    0       +11.4    0           0    7,279     25,093
T22   top    94bfedb, whole run    route, sign-off  +8.95    0       +3.54    0           0    1,876     11,034
T22b  top    a161d93 on T22        global route     --       --      --       0           --   --        --
T23   top    e094f2d, whole run    route, ECO       +7.2     0       -8.8     0           0    --        --
T23a  top    e094f2d tree          global route     -2.5     -0.003  +4.8     --          --   1,832     11,197
S15   slice  ea35e1e, whole run    sign-off         +13.5    0       +11.6    0           0    7,279     25,093
T24   top    ea35e1e, whole run    route, sign-off  +15.55   0       +4.67    0           0    1,839     11,285
T20b  top    495abc1 on S11        global route     +5.5     0       +4.3     --          --   --        10,997
T25a  top    b79e7fb on T24        tree             --       --      --       --          --   --        --
T25   top    8afc7fa on T24        route, sign-off  +22.66   0       -0.071   0           0    1,809     10,723
T26   top    f129b13 on T25        ECO, sign-off    +17.9    0       +3.1     0           0    1,809     10,732
S16   slice  2f2df51, whole run    sign-off         +14.4    0       +11.5    0           0    7,279     25,093
T27   top    2f2df51, whole run    route, sign-off  +22.64   0       +3.87    0           0    1,810     10,735
S17   slice  0caea63, whole run    sign-off         +2.8     0       +11.7    0           0    7,260     25,039
T28   top    0caea63, whole run    route, FAIL      +0.6     0       +4.72    0           0    1,778     10,311
S18   slice  3462e0e, as S17       sign-off         +2.39    0       +11.7    0           0    7,260     25,039
T29a  top    62eaf7b               global route     -25.0    -0.079  -38.9    --          --   1,824     10,828
T29b  top    08bcf38               route, stopped   -15.4    --      -38.9    0           --   --        --
T29c  top    22c089b               route, stopped   -15.3    --      -39.0    0           --   --        --
T30a  top    ddde49a               route, stopped   -15.4    -0.033  -38.9    0           0    --        --
T30b  top    0f31346               ECO, stopped     +9.3     0       -33.2    0           0    --        11,013
T30p  top    b20c5d5 tree probe    global route     +8.0     0       +0.1     --          --   1,797     10,550
T30c  top    d230208 on T30b       route, FAIL      +16.1    0       -32.1    0           0    1,845     11,126
T31   top    cb10f41 on T30 place  route, FAIL      +14.5    0       -4.2     0           0    1,807     10,694
T32   top    cedf6b3 on T31        route, PASS      +16.1    0       +3.7     0           0    1,807     10,700
====  =====  ====================  ===============  =======  ======  =======  ==========  ===  ========  ======

T12's, T12e's and T13's slack and hold are sign-off's, worst over modes
and corners (hold in capture at SS); T12's and T13's DRC figures are the
deck's marker counts on 267 of 1,332 windows. T14's are the flow's own,
after its finish stage, with the ECO's 25 ps input hold margin left out of
its constraints; its sign-off run was stopped.
T15's figures are the ECO stage's estimate before detailed routing, which
the machine's replacement cut off. S11's and T16's are sign-off's, from the
first whole run of ``make signoff``; T16's DRC figure is the deck's on 267
of 1,332 windows. S12's and T19's are sign-off's too, T19's DRC on the same
windows; T17's and T18's are the flow's after the clock tree stage, and
their area its cell area there. T20a's and T20b's are the flow's after
global route and its repair, on T16's placement. S13's and T21's are
sign-off's, from the second whole run; T21's area is sign-off's cell area.
T23's are the ECO stage's on the routed top's extracted wires, before its
repairs. T23a's are the flow's after global route and its repair, with
HB1xp67 and HB2xp67 as hold cells, and its area the cell area there.
S15's and T24's are sign-off's, from the whole run at ea35e1e; T24's area
is sign-off's cell area.
T25a is the tree stage alone, whose slice balance its record gives. T25's
figures are sign-off's, from the whole run at 8afc7fa on T24's placement;
its area is sign-off's cell area. T26's are sign-off's, from the ECO
stage run again at f129b13 on T25's routed database. S16's and T27's are
sign-off's, from the whole run at 2f2df51 from a clean clone; T27's area
is sign-off's cell area.
S17's figures are sign-off's, from the whole run at 0caea63 from a clean
clone. T28's are sign-off's from the same run,
which reads SIGNOFF FAIL on routing (one net on M8); its area is
sign-off's cell area.
S18's figures are sign-off's, from the slice built at 3462e0e in the
clone of the T29 tries (its inputs equal S17's). T29a's to T29c's are the
route stage's at global route after repair; T29a's area is OpenROAD's
design area there.
T30a's and T30b's figures are the route stage's at global route after
repair, and their DRC the detailed router's count; T30b's cells are
OpenROAD's count there. T30p's are the same, from a probe of the tree
setting stopped at fill. T30c's are sign-off's, from the ECO, finish and
sign-off redone on T30b's routed database; its area is sign-off's cell
area. S18's sign-off ran again in T30b and T30c and passed.
T31's figures are sign-off's, from the top redone from its tree stage on
T30's placement; its area is sign-off's cell area and its cells the Vt
mix check's count. S18's sign-off ran again in T31 and passed. T32's
are sign-off's, from the ECO, finish and sign-off redone on T31's routed
database; both levels read SIGNOFF PASS in it (S18's sign-off ran again).
Area is OpenROAD's design area after placement. The slice's includes its
six SRAMs (4,213 um2). The top's counts its own cells only, and is 104,778
um2 with the slices. Cells count the level's own placed cells, taps, end caps
and fill excluded. DRC is not run before routing. S7's and S8's slack and hold are sign-off's, with
extracted parasitics and every mode and corner; the others are the flow's.

Records:

* S1 and S2: scan enable buffered as chain
* S3 to S5: slice placed at 384 bits (with the slice grid pitch)
* S6 and S7: slice clock tree, routing and first sign-off run
* T1: top placed on slice views
* T2 and T3: test_mode timed at the core clock
* T4: top clock trees, stopped in repair
* S9: slice rebuilt from its sources and signed off
* T5 and T6: the top's clock-tree repair, diagnosed and rerun
* T7: the first routed top and its sign-off (T8 and T9 are its fixes)
* T10 to T12e: hold at global route, the LVS shorts, the new RTL, T12's
  sign-off and an ECO on it that was not kept; S10 is the slice's sign-off
  run again on that RTL, which its bench reads
* T13 and T14: one clk arrival at every group multiplexer, T13's sign-off,
  an ECO stage on it that was not kept, and the first ``make signoff`` run,
  stopped after its slice steps
* T15, S11 and T16: the ECO stage that holds placed cells, cut off on T13,
  and the first whole ``make signoff`` run
* T16 again: what sets its hold cells, shift offsets and flat reference
* S12 and T17: the slice's scan enable left untimed, and the top on it
* T18 and T19: M7 over the slices, the leaf reach at the tree stage, the
  group balance, and T19's sign-off

* T20a and T20b: the tree stage against extraction, the slice insertion,
  the shift clocks and the late port leaves, to global route
* S13 and T21: the whole run at commit 239d541
* S14 and T22: the whole run at commit 94bfedb
* T22b: the runs of M3 at the die's east edge
* T23: the whole run at commit e094f2d, to its ECO stage
* T23a: the top's hold cells and its unloaded clock buffer
* T25a and T25: flat timing's two hold misses at their causes, the
  slices' taps at SS and FF and the slice views' early derate
* T26: the ECO repaired to both the flat and sign-off's reference
* S15 and T24: the whole run at commit ea35e1e, its flat timing misses
  and the ECO stage's DRT-1231 traced
* S16 and T27: the whole run at commit 2f2df51, in which both levels
  are signed off
* S17 and T28: the whole run at commit 0caea63, with the slice's scan
  enable in the shift window and the shared stage steps; the top's
  placement repeatability and the ECO's hold bound
* S18, T29a, T29b and T29c: the reset repairs laid out, the route stage's
  setup floor and a net that the router joins through M8 via pads
* T30a to T30c and T30p: the M8 step read at the slices' side strips, the
  loader's clock on group 3's tree, T30c's sign-off and a bounded tree
* T31 and T32: the top with a bounded tree, to sign-off; hold cells on a
  branch of the hold path, and the scan order walk's gates and enables
