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

![Routed slice partition](doc/images/slice_routed.png)

The routed slice (run S9): stream SRAMs A and B at the south (spine) end,
codebook SRAMs stacked above them on the west and east edges, the pointer,
aligner and decoders in the centre column and the output registers along the
north edge. The picture shows signal wires on M2 to M5 and is made by
`scripts/layout_image.py` from the final DEF.

## Status

**Not signed off.** The figures below come from the runs that each row
names, and runs/index.rst gives each run's commit (S10 at 921a34b, T12 at
921a34b with the RTL of ea39ebb; bench figures from S10 and T12).

- The slice is signed off: its whole `signoff` run S10, on the present RTL,
  gives SIGNOFF PASS (28 checks passed), as S9 did, and its shift-workload
  IR variant passes (S9).
- The top (run T12) is routed with no router violation and no overflow,
  and its whole `signoff` run gives SIGNOFF OPEN: every miss is on the
  pending list, and 26 of its 31 checks pass: lock, size,
  design, placement, grid, macros, corners, crossings, bench, coverage,
  mutants, gatesim, exceptions, constrained, routing, sdc, goals, equiv,
  rtl, structure, rebuilt, parasitics, power, IR (0.72%), LVS and levels
  (runs/t10_top_channels_and_taps.rst). It misses hold by 15.1 ps in func
  and by 49.7 ps in shift at the chains' first flops, by 101.3 ps in
  capture from the APB registers into the core end, port skew by 1.3 ps
  on one bus register, slew at 4 repeater inputs (0.456 ns against 0.32),
  and DRC on the spacing of the supply stacks' V6 cuts (37,904 markers).
  An ECO on T12 (run T12e) cleared the first-flop holds and the port skew
  but, with the top routed again, missed setup by 50.3 ps and clock slew
  at TT, and was not kept.
- The RTL was frozen at commit 0c3f0d7. Later RTL changes need a reason from
  a report, a review or a failing test. One has been made since: each
  group's chains now enter its first slice through an AND cell held open by
  `test_mode`, because T7's equivalence checks found the scan inputs of
  slices 0 to 3 driven by the top's stitched flops instead of their RTL
  drivers (32 pins). The RTL is frozen again at commit ea39ebb, which made
  that change.

![Routed top level](doc/images/top_routed.png)

The routed top (run T12): slices 0 to 3 in the north row and 4 to 7
mirrored in the south row, the spine between them and the bus registers in
the edge channels. The channels beside the slices hold no rows or cells,
since the top's global router takes every layer over a slice as full, so
that a wire from such a channel reaches east or west only round a slice's
end.

Closed:

- Specification (doc/), reference model (model/), RTL of both levels (rtl/)
  and the self-checking bench (tb/) with eleven runs.
- Constraints for func, mbist, shift and capture at both levels
  (constraints/), with `signoff --early` passing at both levels.
- The slice from sources to GDS with `make slice-final`, repeating run S8 to
  the figure, and its sign-off (S9, S10).
- The top from synthesis to GDS with `make top-final` (T12), with the
  equivalence, LVS, power and IR checks passing.
- The project's own checks, each shown failing on a bad input by
  `make checks-faults`: scan flush of the slice's eight chains and of the
  top's eight chains across the shift groups, the scan order hand-off file,
  four-state simulation, scan enable spacing and the group scan enables
  held low with `test_mode`, flat timing, shift-group offsets (80.0 ps
  worst against 150 ps on T12), Vt mix and hold-buffer area (9.75% on T12).
- CI (`.ci/run`) runs the bench, coverage and mutants, the slice flow through
  global placement with its floorplan check, the scan enable spacing check,
  top synthesis and `signoff --early` at both levels.

Open (signoff/pending lists each with its figure):

- Top sign-off: hold at the chains' first flops, hold in capture mode from
  the APB registers into the core end (-101.3 ps, whose clock comes 192 ps
  earlier there; no fix written yet), port skew on one bus register, slew
  at 4 repeater inputs, and the V6 cut spacing of the supply stacks, all
  from T12. An ECO on T12 (T12e, runs/t10_top_channels_and_taps.rst)
  mended the first-flop holds and the port skew but broke setup, clock
  slew and output hold in capture, and was not kept; the flow has no ECO
  stage. `pdn.tcl` still builds the stacks with 34 nm between V6 cuts.
- The top's scan flush passes 7 of 8 chains on T12; chain 2 differs at two
  capture bits of the APB bridge's `apb_reset_seen`. Not yet diagnosed.
- Flat timing across the hierarchy fails on T12 in capture mode (hold
  -101.3 ps into the APB bridge), the same miss that the sign-off run
  shows on the slices' views.
- The top's row in runs/signoff.csv, written by a whole run with
  `--record` once the top passes.

## Targets

The requirements' targets against what has been measured are given below.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, placement milestone | WNS no worse than -44 ps | slice +8.0 ps, top +5.4 ps (ideal clocks) | S5, T3 |
| Timing at sign-off, every mode, SS and FF | setup and hold slack 0 ps or more | slice setup +14.4 ps, hold +11.4 ps; top hold -15.1 ps in func and mbist and -49.7 ps in shift at the chains' first flops, -101.3 ps in capture from the APB registers into the core end; top setup met once the lockup latches' scan paths are false in func and mbist (-135.6 ps before) | S10, T12 |
| Top after its clock trees (flow estimate) | as above | setup +13.3 ps, hold +4.9 ps at FF; global route +3.1 and +0.3 ps after 77 more hold cells | T12 |
| Port registers | within 44 ps of the clock's mean | slice 8.8 ps; top 45.7 ps on 1 of 2,152 registers | S10, T12 |
| Cells in all | about 190,000 | 211,479 routed (8 x 25,093 slice cells + 10,735 top cells, fill and taps excluded) | S10, T12 |
| Slice cells | about 22,000 | 22,203 at synthesis | S9 |
| Top's own cells | about 12,500 | 7,471 at synthesis | T12 |
| SRAM macros | 48 | 48 (6 per slice) | S5 |
| Issue rate, every streaming run | at least 100% | 100% in every run | S9 |
| Strobe to first instruction | at most 12 cycles | 9 to 11 cycles | S9 |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 93.3% and 90.0% | S9 |
| Coverage | 90% of lines and branches | 99.1% of lines, 99.0% of branches | S9 |
| Buffer depth | 288 to 384 bits | 384 | S5 |
| Slice starting utilization | 56% | 55.93% at the floorplan | S5 |
| Scan chains per slice | 8, within 5% | 8 of 277 or 278 flops | S5 |
| Top scan chains | 8 through every group | 8 of 2,597 to 2,606 flops, each with 3 lockup latches; on the final netlists 7 flush clean, chain 2 has 2 capture bits wrong | `check_scan_flush_top.py` on T12 |
| SLVT share | at most 35% of cells | slice 9.2%, top 7.4% | S9, T12 |
| Hold buffers | at most 10% of cell area | slice 4.4%; top 9.75% routed (1,753 cells, HB delay cells among them) | S8, T12 |
| Static IR drop, functional peak | slice 0.3%, top 2.1% | slice 0.126% at 24.69 mW; top 0.72% at both bump parities, 208.2 mW with the slices | S10, T12 |
| Static IR drop, shift | slice 0.3%, top 2.1% | slice 0.020% at 4.86 mW; top 0.70% at both bump parities, 199.4 mW, with each slice counted at its functional 24.69 mW | S9, T12 shift variants |
| DRC and LVS | clean | slice clean; top LVS clean, DRC 37,904 V6 cut-spacing markers in the supply stacks (267 of 1,332 windows) | S10, T12 |
| Shift-group offsets | 1.25 ns, within 150 ps | 80.0 ps worst deviation (group 0, SS) | `check_shift_offsets.tcl` on T12 |
| No unknown control output after reset | none | none, RTL and netlists, test_clk at x, 0 and 1 | `make check-four-state` |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | slice wires on M2 to M6, top on M2 to M7 | S9, T7 |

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
| `make signoff` | both levels from sources to GDS, hand-off views, every sign-off run and variant, and the project's checks, with a summary in `build/signoff.log`; `RECORD=--record` writes runs/signoff.csv |
| `make slice-final`, `make top-final` | one level to GDS |
| `make slice-signoff`, `make top-signoff` | one level's whole sign-off run |
| `make handoff` | the block's GDS, LEF, Liberty per corner (one corner a session), netlists, SPEF, constraints and scan order in `build/handoff` (run whole on T12) |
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
