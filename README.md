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

The routed top (run T22): slices 0 to 3 in the north row and 4 to 7
mirrored in the south row, the spine between them and the bus registers in
the edge channels. The channels beside the slices hold no rows or cells.
Runs from the spine to the edge channels cross the slices on M7, the
vertical lines over them.

The routed slice (run S14) is pictured in doc/images/slice_routed.png:
stream SRAMs A and B at the south (spine) end, codebook SRAMs stacked above
them on the west and east edges, the pointer, aligner and decoders in the
centre column and the output registers along the north edge. Both pictures
show signal wires and are made by `scripts/layout_image.py` from the final
DEF.

## Status

**Not signed off.** The latest whole run of `make signoff RECORD=--record
THREADS=12` with sign-off figures is S14 and T22, with every stage's inputs
at commit 94bfedb (runs/t22_whole_signoff.rst); runs/signoff.csv and the
layout pictures come from it. Rows of the targets table below that name T21
or S13 are from the earlier whole run at 239d541, which release 1.0
describes (doc/release.rst). The whole run at e094f2d (T23,
runs/t23_whole_run.rst), which adds commit a161d93's obstruction at the
die's east edge, had reached its ECO stage when this README was written:
its slice sign-off passes again and its top has no sign-off figure yet.
Commits 5026552 and c28a290 (run T23a) come after it and are in no whole
run.

- The slice is signed off: S14 gives SIGNOFF PASS (27 checks passed), with
  S13's figures, and its shift-workload power and IR variant passes.
- The top (T22) meets setup and hold in every mode and corner at sign-off
  (setup +8.95 ps, hold +3.54 ps; T21: -7.5 ps setup), passes DRC, LVS,
  equiv, gatesim, bench, coverage, mutants, power (208.27 mW), IR and the
  clocks check, and its power and IR variants pass. `signoff` reads SIGNOFF
  FAIL: slack fails only because its pending row from T21 still stood (the
  row is removed), and electrical is OPEN at one pin, `wire3809/A`, 0.3265
  ns against 0.32 ns.
- The project's checks on T22 and S14 all pass (flat timing 0.0 ps worst,
  T21: -12.8 ps; shift-group offsets 39.5 ps) except the top's hold-buffer
  area, 10.31% against 10%.
- `make handoff` fails in T22 at the top's model check: one clock buffer
  had lost every leaf to the tree stage's late leaf taps, so its net had no
  load, no wire and no parasitics (run T23a).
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
- The slice from sources to GDS with `make slice-final` and its sign-off
  (S9 to S11, S13).
- `make signoff` from a clean checkout to GDS at both levels, every
  sign-off run and variant, the project's checks and the hand-off views,
  recorded in runs/signoff.csv for both levels (S13, T21).
- The project's own checks, each shown failing on a bad input by
  `make checks-faults`: scan flush of the slice's eight chains and of the
  top's eight chains across the shift groups, the scan order hand-off file,
  four-state simulation, scan enable spacing and the group scan enables
  held low with `test_mode`, flat timing, shift-group offsets, Vt mix and
  hold-buffer area. On T21's and S13's final databases every one passes
  but flat timing: the shift-group offsets stand at 54.4 ps against 150
  (151.5 ps in T19), and the top's hold buffers at 9.38% of its cell area.
- Memory BIST on the final netlists of both levels (`make
  check-mbist-netlist-top`, `make check-mbist-netlist-slice`), every
  macro and background, with a planted stuck bit seen failing; it passes
  on T21's and S13's netlists.
- CI (`.ci/run`) runs the bench, coverage and mutants beside the slice flow
  through global placement with its floorplan check, the scan enable
  spacing check, top synthesis and `signoff --early` at both levels. It
  passed at commit 495abc1 on a clean clone under an empty HOME at 3 cores
  in 29.6 minutes, beside the whole run; at 6927c57 it took about 15.5
  minutes on the machine's 15 cores, within the 20-minute aim.

Open (signoff/pending lists each with its figure; the bench has no open
item, so there is no tb/pending):

- Slew at `wire3809/A` (0.3265 ns, T22), the end of a 164 um run of M3 in
  the global router's last column at the die's east edge, which kept its
  M3 capacity under the channel closure. Commit a161d93 obstructs M3 and M5
  there (T22b); in T23 the ECO stage found no pin over 304 ps on the
  extracted wires before its repairs (T22: two). T23's sign-off is not read
  yet.
- The top's hold buffers at 10.31% of its cell area (T22). The repair took
  HB4xp67 alone, about 35 ps at FF, for endpoints that missed by a few ps;
  on T22's extracted wires the hold slack through its hold cells averaged
  46 to 61 ps. With HB1xp67 and HB2xp67 alone (commit c28a290) the share
  was 8.2% at global route on the same tree (run T23a); no whole run has
  them yet.
- The hand-off's top model check (T22): its cause is removed from the tree
  stage by commit 5026552 (run T23a), in no whole run yet.
- The ECO stage's first detailed routing stops at DRT-1231 on the same pin
  in every run, T23 too; the retry routes it. Cause not found.
- The slice's scan enable is still timed at the core clock.
- `duplicates` still lists shared lines between stage scripts of the two
  levels (floorplan, pdn, place, cts, global_place, scan_stitch) and the
  views scripts; they were left, since changing a stage script reruns its
  stages.
- CI passed at commit c28a290 on a clean clone under an empty HOME at 3
  cores in 28.7 minutes (12 of 12 runs), beside the whole run's ECO stage;
  at commit 130d397 it took 12.8 minutes at 15 cores. The commits after
  c28a290 change only records, pending rows and this README.

## Targets

The requirements' targets against what has been measured are given below.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, placement milestone | WNS no worse than -44 ps | slice +8.0 ps, top +5.4 ps (ideal clocks) | S5 (0c3f0d7), T3 (944c5b3) |
| Timing at sign-off, every mode, SS and FF | setup and hold slack 0 ps or more | slice setup +14.4 ps, hold +11.4 ps; top setup +8.95 ps, hold +3.54 ps | S14, T22 (94bfedb) |
| Top after its clock trees (flow estimate) | as above | setup +16.7 ps, hold +3.6 ps at FF; global route -0.6 ps and -24.4 ps, its hold repair blocked by the loader | T21 (239d541) |
| Port registers | within 44 ps of the clock's mean | slice 8.8 ps; top 42.2 ps at SS (u_loader.pending_valid, late) | S13, T21 (239d541) |
| Flat timing, both levels as one | setup and hold slack 0 ps or more | 0.0 ps worst (hold, func, FF), 16 checks (T21: -12.8 ps) | `make check-flat-timing` on T22 (94bfedb) |
| Cells in all | about 190,000 | 211,567 routed (8 x 25,093 slice cells + 10,823 top cells, fill and taps excluded) | S13, T21 (239d541) |
| Slice cells | about 22,000 | 22,203 at synthesis | S9 (4f92567) |
| Top's own cells | about 12,500 | 7,471 at synthesis | T16 (4877a79) |
| SRAM macros | 48 | 48 (6 per slice) | S5 (0c3f0d7) |
| Issue rate, every streaming run | at least 100% | 100% in every run | S9 (4f92567) |
| Strobe to first instruction | at most 12 cycles | 9 to 11 cycles | S9 (4f92567) |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 93.3% and 90.0% | S9 (4f92567) |
| Coverage | 90% of lines and branches | 99.1% of lines, 99.0% of branches | S9 (4f92567) |
| Buffer depth | 288 to 384 bits | 384 | S5 (0c3f0d7) |
| Slice starting utilization | 56% | 55.93% at the floorplan | S5 (0c3f0d7) |
| Scan chains per slice | 8, within 5% | 8 of 277 or 278 flops | S5 (0c3f0d7) |
| Top scan chains | 8 through every group | 8 of 2,597 to 2,606 flops, each with 3 lockup latches; all 8 flush and capture clean on the final netlists (20,021 captured bits compared) | `check_scan_flush_top.py` on T21 (239d541) |
| SLVT share | at most 35% of cells | slice 9.2%, top 7.3% | `check_vt_mix.tcl` on S13, T21 (239d541) |
| Hold buffers | at most 10% of cell area | slice 4.37%; top 10.31%, over the limit (1,895 cells; 9.38% in T21) | `check_hold_buffers.tcl` on S14, T22 (94bfedb) |
| Static IR drop, functional peak | slice 0.3%, top 2.1% | slice 0.126% at 24.69 mW; top 0.82% at the even bump parity and 0.72% at the odd, 208.18 mW with the slices | S13; T21 and its odd-parity variant (239d541) |
| Static IR drop, shift | slice 0.3%, top 2.1% | slice 0.02% at 4.86 mW; top 0.70% and 0.71% at the two bump parities, 199.35 mW, with each slice counted at its functional 24.69 mW | S13 and T21 shift variants (239d541) |
| DRC and LVS | clean | slice clean; top clean (DRC on the deck's 267 of 1,332 windows) | S13, T21 (239d541) |
| Shift-group offsets | 1.25 ns, within 150 ps | 39.5 ps worst deviation (group 0, SS; 54.4 ps in T21) | `check_shift_offsets.tcl` on T22 (94bfedb) |
| No unknown control output after reset | none | none, RTL and final netlists, test_clk at x, 0 and 1 | `make check-four-state` in CI at 495abc1 (RTL); `make check-four-state-netlist` on T21 (239d541) |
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
