# Soria-ISEQ

Soria-ISEQ is the compressed instruction-stream sequencer of an emulation
processor chip. Eight slice partitions each stream one processor cluster's
program: a 32-kbit index stream held in two interleaved 256x64 SRAMs is read
128 bits a cycle into a circular buffer, an aligner extracts four bit-aligned
codewords per step, and four codebook SRAMs expand them into a 256-bit
instruction each cycle. The top level holds the APB4 registers, a loader fed
by a 64-bit load stream, the cycle-start strobe broadcast, a register stage on
all 2,056 instruction bus bits, memory BIST for all 48 SRAMs and
staggered-shift scan control. The target is ASAP7 at 1.125 GHz, SS 0.63 V
100 C, about 190,000 placed cells.

![Routed top level](doc/images/top_routed.png)

The routed top (run T25): slices 0 to 3 in the north row and 4 to 7
mirrored in the south row, the spine between them and the bus registers in
the edge channels. The channels beside the slices hold no rows or cells.
Runs from the spine to the edge channels cross the slices on M7, the
vertical lines over them.

The routed slice (run S15) is pictured in doc/images/slice_routed.png:
stream SRAMs A and B at the south (spine) end, codebook SRAMs stacked above
them on the west and east edges, the pointer, aligner and decoders in the
centre column and the output registers along the north edge. Both pictures
show signal wires and are made by `scripts/layout_image.py` from the final
DEF.

## Status

**Not signed off.** The latest whole run of `make signoff RECORD=--record
THREADS=12` is T25, at commit 8afc7fa, which rebuilt the top from its
clock tree stage on T24's placement and signed off S15's slice again
(runs/t25_whole_run.rst); runs/signoff.csv, the layout pictures and the
figures below that name T25 come from it. Rows of the targets table that
name an earlier run keep that run's figure.

- The slice is signed off: S15 gives SIGNOFF PASS (27 checks passed),
  setup +13.5 ps and hold +11.6 ps, again in T25's run, and its
  shift-workload power and IR variant passes.
- The top (T25) reads SIGNOFF FAIL on one item. Hold at FF in shift
  misses by 0.071 ps at `u_loader.record_address[8]` from `load_valid`,
  1 of 10,212 endpoints. Every other mode and corner is met (setup
  +22.66 ps, hold +4.1 ps at worst), and the other 28 checks pass: DRC,
  LVS, equivalence, gate-level simulation, the bench, coverage, mutants,
  electrical, clocks, power (208.53 mW) and IR (0.81%) among them. The
  ECO repaired the test-port hold budgets to the flat mean's reference
  alone, which for `shift_clk3` lies 7.5 ps after sign-off's; commit
  f129b13 repairs them to both (run T26, next item).
- The ECO was run again at commit f129b13 on T25's routed database (run
  T26, runs/t26_eco_both_references.rst; not a whole run). Its sign-off
  passes slack in every mode and corner (72 of 72 items; setup +17.9 ps
  and hold +3.1 ps at worst) and 25 other checks, DRC and LVS among them,
  but reads SIGNOFF FAIL: power, IR and levels could not run, because
  T26's build folder, copied from T25's, left out the slice's sign-off
  report that they read. Run again alone with S15's report in place
  (`signoff run --only power,ir,levels`), all three pass (208.53 mW, IR
  0.81%); that is two sign-off runs, not one SIGNOFF PASS. Flat timing
  passes on it with 3.1 ps, and the scan flush, four-state, MBIST,
  shift-offset, Vt and hold-buffer checks pass on its netlists (hold
  buffers 6.45%). A whole run at f129b13 has not been made, so the block
  is not signed off.
- Flat timing passes with 4.1 ps worst slack, hold at FF
  in capture (T24: -3.9 ps, 30 failing endpoints). The slices' taps are
  now balanced at SS and FF, the slice views' clock-to-output arcs are
  derated early to the early analysis, and the ECO's test-port hold
  budgets count from the mean that flat timing takes.
- `make handoff` builds every view and report of both levels from T25
  and S15, and both levels' timing models agree with flat timing of their
  own netlists on every checked arc (top 33 of 33, slice 27 of 27). The
  excerpt of its reports is runs/t25_handoff_excerpt.txt.
- The RTL was frozen at commit 0c3f0d7. Later RTL changes need a reason from
  a report, a review or a failing test. One has been made since: each
  group's chains now enter its first slice through an AND cell held open by
  `test_mode`, because T7's equivalence checks found the scan inputs of
  slices 0 to 3 driven by the top's stitched flops instead of their RTL
  drivers (32 pins). The RTL is frozen again at commit ea39ebb, which made
  that change.

Closed:

- Specification (doc/), reference model (model/), RTL of both levels (rtl/)
  and the self-checking bench (tb/) with twelve runs.
- Constraints for func, mbist, shift and capture at both levels
  (constraints/), with `signoff --early` passing at both levels.
- `make signoff` from a clean checkout to GDS at both levels, every
  sign-off run and variant, the project's checks and the hand-off views,
  recorded in runs/signoff.csv for both levels (S15 and T25).
- The slice's sign-off (S9 to S11, S13 to S15).
- The top's slew at the die's east edge: with that column's M3 and M5
  obstructed (commit a161d93), T25's worst slew is 0.2348 ns (T24:
  0.2485 ns).
- The top's hold-buffer share: 6.42% (1,591 cells) in T25 with HB1xp67
  and HB2xp67 as the only hold cells (T24: 8.52%).
- Flat timing across the hierarchy: 4.1 ps worst slack in T25.
- The project's own checks, each shown failing on a bad input by
  `make checks-faults`: scan flush of the slice's eight chains and of the
  top's eight chains across the shift groups, the scan order hand-off file,
  four-state simulation, scan enable spacing and the group scan enables
  held low with `test_mode`, flat timing, shift-group offsets, Vt mix and
  hold-buffer area. On T25's and S15's final databases every one passes.
- Memory BIST on the final netlists of both levels (`make
  check-mbist-netlist-top`, `make check-mbist-netlist-slice`), every
  macro and background, with a planted stuck bit seen failing; it passes
  on T25's and S15's netlists.
- CI (`.ci/run`) runs the bench, coverage and mutants beside the slice flow
  through global placement with its floorplan check, the scan enable
  spacing check, top synthesis and `signoff --early` at both levels.
  It passed at commit a288301 on a clean clone under an empty HOME at 15
  cores in 11.9 minutes (12 of 12 runs), within the 20-minute aim, and at
  ad0fcd4 in 12.6 minutes; the commits after a288301 change only
  documents. At 3 cores, beside a whole run, it took 28.7 minutes at
  commit c28a290, and 12 of 12 runs passed at commit 0e3ca19 and at
  commit 0dbe2a0 on clean clones under an empty HOME, in about 28 minutes
  each at 3 cores beside the T25 and T26 runs. The commits after 0dbe2a0
  change only documents.
  On a clean clone of commit 03a1f83 with a planted fault (the reference
  model exits at import), `.ci/run` reported `FAIL model_self_test`, ran
  the other 11 checks to the end and exited with status 2.

Open (signoff/pending lists each with its figure; the bench has no open
item, so there is no tb/pending):

- One whole run of `make signoff` at commit f129b13 or later, which has
  to repeat T25's results with T26's ECO before the block is signed off.
- The ECO stage's first detailed routing stopped at DRT-1231 in every run
  since T22: on `u_bus_register5.inst_data[211]$_DFF_P_/SE` up to T24,
  and on `u_loader.remaining[7]$_DFFE_PP_/SI` in its second optimization
  iteration in T25. The retry, which routes that cell's nets again,
  routed clean both times. In T24 the pin's neighbours, wires and stored
  access point were unchanged by the ECO, and the router's `pin_access`
  alone finds access for every pin, so the error comes from the router's
  incremental routing. Its cause is not found.
- The slice's scan enable is still timed at the core clock.
- Surviving mutants. The mutants check passes at both levels, and nine
  sampled mutants survive the bench (five at the top, four in the slice).
  Each was applied by hand to a scratch copy of the RTL, with a counter
  that showed it taking effect, and none is visible at the ports: extra
  memory clocks or reads whose data no output uses, a bit that a
  comparison ignores, a reset value that a mode bit masks, a consistent
  address permutation and a fetch case that cannot occur (k-induction).
  The specification, section 9.3, gives each with its reason. No bench
  case was added for them. One formal probe of the APB bridge's mutant
  found a difference only with the core clock stopped across several
  `pclk` edges around a reset, where the bridge's core side may also stay
  in reset; that case is outside the specification and was not tested
  further.
- `duplicates` still lists shared lines between stage scripts of the two
  levels (floorplan, pdn, place, cts, global_place, scan_stitch) and the
  views scripts; they were left, since changing a stage script reruns its
  stages.

## Targets

The requirements' targets against what has been measured are given below.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, placement milestone | WNS no worse than -44 ps | slice +8.0 ps, top +5.4 ps (ideal clocks) | S5 (0c3f0d7), T3 (944c5b3) |
| Timing at sign-off, every mode, SS and FF | setup and hold slack 0 ps or more | slice setup +13.5 ps, hold +11.6 ps; top setup +22.66 ps, hold missed by 0.071 ps at one endpoint (shift, FF), +4.1 ps elsewhere (T24: +15.55 and +4.67 ps) | S15, T25 (8afc7fa) |
| Top after its clock trees (flow estimate) | as above | setup +16.3 ps, hold +4.3 ps at FF; after global route's repair setup +3.9 ps, hold +5.0 ps; finish +20.4 ps, hold +3.8 ps | T25 (8afc7fa) |
| Port registers | within 44 ps of the clock's mean | slice 8.8 ps; top 29.1 ps for clk at SS (u_loader.write_data[11], late), 37.6 ps over every clock | S15, T25 (8afc7fa) |
| Flat timing, both levels as one | setup and hold slack 0 ps or more | met: hold +4.1 ps worst (capture, FF), setup +13.5 ps (T24: -3.9 ps, 30 failing endpoints) | `make check-flat-timing` on T25 (8afc7fa) |
| Cells in all | about 190,000 | 211,467 routed (8 x 25,093 slice cells + 10,723 top cells, fill and taps excluded) | S15, T25 (8afc7fa) |
| Slice cells | about 22,000 | 22,203 at synthesis | S9 (4f92567) |
| Top's own cells | about 12,500 | 7,471 at synthesis | T16 (4877a79) |
| SRAM macros | 48 | 48 (6 per slice) | S5 (0c3f0d7) |
| Issue rate, every streaming run | at least 100% | 100% in every run (the top's goals check) | T25 (8afc7fa) |
| Strobe to first instruction | at most 12 cycles | 11 cycles at worst (the top's goals check) | T25 (8afc7fa) |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 93.3% and 90.0%; top 93.3% and 85.0% (survivors in the specification, section 9.3) | S15, T25 (8afc7fa) |
| Coverage | 90% of lines and branches | slice 99.1% of lines, 99.0% of branches; top 99.6% and 99.5% | S15, T25 (8afc7fa) |
| Buffer depth | 288 to 384 bits | 384 | S5 (0c3f0d7) |
| Slice starting utilization | 56% | 55.93% at the floorplan | S5 (0c3f0d7) |
| Scan chains per slice | 8, within 5% | 8 of 277 or 278 flops | S5 (0c3f0d7) |
| Top scan chains | 8 through every group | 8 of 2,597 to 2,606 flops, each with 3 lockup latches; all 8 flush and capture clean on the final netlists (20,021 captured bits compared) | `check_scan_flush_top.py` on T25 (8afc7fa) |
| SLVT share | at most 35% of cells | slice 9.2%, top 8.0% | `check_vt_mix.tcl` on S15, T25 (8afc7fa) |
| Hold buffers | at most 10% of cell area | slice 4.37%; top 6.42% (1,591 cells; 8.52% in T24) | `check_hold_buffers.tcl` on S15, T25 (8afc7fa) |
| Static IR drop, functional peak | slice 0.3%, top 2.1% | slice 0.126% at 24.69 mW; top 0.81% at the even bump parity and 0.72% at the odd, 208.53 mW with the slices | S15; T25 and its odd-parity variant (8afc7fa) |
| Static IR drop, shift | slice 0.3%, top 2.1% | slice 0.02% at 4.86 mW; top 0.70% and 0.71% at the two bump parities, 199.46 mW, with each slice counted at its functional 24.69 mW | S15 and T25 shift variants (8afc7fa) |
| DRC and LVS | clean | slice clean (DRC on 36 of 153 windows); top clean (DRC on 267 of 1,332 windows) | S15, T25 (8afc7fa) |
| Shift-group offsets | 1.25 ns, within 150 ps | 52.7 ps worst deviation (group 3, SS; 37.4 ps in T24) | `check_shift_offsets.tcl` on T25 (8afc7fa) |
| No unknown control output after reset | none | none, RTL and final netlists, test_clk at x, 0 and 1 | `make check-four-state` in CI at 495abc1 (RTL); `make check-four-state-netlist` on T25 (8afc7fa) |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | slice wires on M2 to M6, top on M2 to M7 (7,622 um on M7) | S9 (4f92567), T21 (239d541) |

The top's own logic comes to 7,471 cells at synthesis against the estimate
of 12,500, with the buffer depth set to 384 bits by the slice's count. About
3,000 of them are the bus and pipeline registers; no logic was added to
reach the estimate.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Icarus
Verilog, Verilator, KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` runs them (the test command) |
| `make signoff` | both levels from sources to GDS, every sign-off run and variant, the project's checks and the hand-off views, with a summary in `build/signoff.log`; the slice's sign-off runs beside the top's implementation, and the checks beside the top's sign-off; `RECORD=--record` writes runs/signoff.csv |
| `make slice-final`, `make top-final` | one level to GDS |
| `make slice-signoff`, `make top-signoff` | one level's whole sign-off run |
| `make handoff` | views of each level in `build/handoff/iseq_slice` and `build/handoff/iseq_top`: database, GDS, LEF, Liberty at SS, TT and FF (one corner a session, checked against flat timing), netlists with and without physical cells, SPEF of the kit's one extraction corner, constraints by mode, scan order, timing and IR reports, and `build/handoff/excerpt.txt` |
| `make checks`, `make checks-faults` | the project's own checks, and each shown failing on a bad input |
| `python3 model/iseq_model.py --self-test` | the reference model's own test |

A stage reruns only when the content of its inputs changes. Build results
go to `build/`, which is never committed. At a fixed `THREADS` the flow
repeats exactly.

## Repository

| Folder | Contents |
|---|---|
| doc/ | design specification, interface specification, review table, integration notes |
| rtl/ | SystemVerilog of the slice, the top and the shared wrappers |
| tb/, model/, tests/ | bench, reference model, case files and focused testbenches |
| constraints/ | SDC by level and mode |
| flow/, scripts/ | flow stages, hand-off views and the project's own checks |
| designs/, signoff/ | sign-off configuration and the specification's limits |
| runs/ | run table, records and the recorded sign-off figures |
