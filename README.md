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

The routed top (run T13): slices 0 to 3 in the north row and 4 to 7
mirrored in the south row, the spine between them and the bus registers in
the edge channels. The channels beside the slices hold no rows or cells,
since the top's global router takes every layer over a slice as full, so
that a wire from such a channel reaches east or west only round a slice's
end.

The routed slice (run S9) is pictured in doc/images/slice_routed.png:
stream SRAMs A and B at the south (spine) end, codebook SRAMs stacked above
them on the west and east edges, the pointer, aligner and decoders in the
centre column and the output registers along the north edge. Both pictures
show signal wires and are made by `scripts/layout_image.py` from the final
DEF.

## Status

**Not signed off.** The figures below come from the runs that each row
names, and runs/index.rst gives each run's commit (S10 at 921a34b, T13 at
7b802ad, both with the RTL of ea39ebb; bench figures from S10 and T13).

- The slice is signed off: its whole `signoff` run S10, on the present RTL,
  gives SIGNOFF PASS (28 checks passed), as S9 did, and its shift-workload
  IR variant passes (S9). Rebuilt from a clean checkout at 7 threads by
  `make signoff`, it gave SIGNOFF PASS again with the same recorded figures.
- The top (run T13) is routed with no router violation and no overflow.
  Its whole `signoff` run gives SIGNOFF FAIL only on the pending row for
  DRC, under which nothing fails any more (the row is now removed), and
  OPEN on slack, clocks and electrical: 26 checks pass, among them drc
  (the deck's 258 rules on 267 of 1,332 windows), equiv, rtl, LVS, power
  (208.1 mW), IR (0.71% VDD, 0.84% VSS; the odd-parity and shift
  variants 0.70 to 0.72%) and crossings
  (runs/t13_top_group_balance_and_eco.rst). Setup is met in every mode
  and corner (+13.8 ps). It misses hold from input ports, by 11.9 ps in
  func (cycle_start), 22.0 ps in shift and 29.1 ps in capture (psel), and
  from the loader into spine 0 by 7.2 ps; clock slew at two spine flops
  far from their leaf buffer (101 ps at TT against 60); and slew at 4
  repeater inputs (0.336 ns against 0.32).
- T12's capture-mode miss (-101.3 ps) had its cause in the tree builder's
  delay buffers ahead of the group multiplexers, which only clk passes;
  they are now taken out and the groups balanced after the multiplexers.
  T12's V6 cut spacing (37,904 markers) and port skew are mended.
- An ECO stage on T13 (run T14) lost 51 ps of setup and made the long
  wires' slew worse, and is not kept.
- The RTL was frozen at commit 0c3f0d7. Later RTL changes need a reason from
  a report, a review or a failing test. One has been made since: each
  group's chains now enter its first slice through an AND cell held open by
  `test_mode`, because T7's equivalence checks found the scan inputs of
  slices 0 to 3 driven by the top's stitched flops instead of their RTL
  drivers (32 pins). The RTL is frozen again at commit ea39ebb, which made
  that change.

Closed:

- Specification (doc/), reference model (model/), RTL of both levels (rtl/)
  and the self-checking bench (tb/) with eleven runs.
- Constraints for func, mbist, shift and capture at both levels
  (constraints/), with `signoff --early` passing at both levels.
- The slice from sources to GDS with `make slice-final`, repeating run S8 to
  the figure, and its sign-off (S9, S10).
- The top from synthesis to GDS with `make top-final` (T13), with the
  DRC, equivalence, LVS, power and IR checks passing.
- The project's own checks, each shown failing on a bad input by
  `make checks-faults`: scan flush of the slice's eight chains and of the
  top's eight chains across the shift groups, the scan order hand-off file,
  four-state simulation, scan enable spacing and the group scan enables
  held low with `test_mode`, flat timing, shift-group offsets (145.5 ps
  worst against 150 ps on T13), Vt mix and hold-buffer area (9.24% on T13).
  The top's scan flush passes all eight chains on T13's final netlists.
- CI (`.ci/run`) runs the bench, coverage and mutants, the slice flow through
  global placement with its floorplan check, the scan enable spacing check,
  top synthesis and `signoff --early` at both levels.

Open (signoff/pending lists each with its figure; the bench has no open
item, so there is no tb/pending):

- Top sign-off (T13): hold from input ports and from the loader into
  spine 0, clock slew at two spine flops, slew at 4 repeater inputs at the
  end of long channel runs. The flow's repair does not yet see the
  tester's input budgets of the test modes, and global routing's estimate
  passed the long runs; an ECO stage that tried both (T14) made setup and
  slew worse.
- Flat timing across the hierarchy fails on T13: setup -22.0 ps in func
  from load_data, where the port budget's reference register comes 36 ps
  later with the slices' registers in the clock's mean, and hold -7.2 ps
  from the loader into spine 0, as sign-off shows.
- Shift-group offsets pass on T13 at 145.5 ps, close to the 150 ps limit.
- The top's row in runs/signoff.csv, written by a whole run with
  `--record` once the top passes. The first `make signoff` run was
  stopped after its slice steps.

## Targets

The requirements' targets against what has been measured are given below.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, placement milestone | WNS no worse than -44 ps | slice +8.0 ps, top +5.4 ps (ideal clocks) | S5 (0c3f0d7), T3 (944c5b3) |
| Timing at sign-off, every mode, SS and FF | setup and hold slack 0 ps or more | slice setup +14.4 ps, hold +11.4 ps; top setup +13.8 ps, hold -11.9 ps in func and mbist (cycle_start, and the loader into spine 0), -22.0 ps in shift and -29.1 ps in capture (psel into the APB registers) | S10 (921a34b), T13 (7b802ad) |
| Top after its clock trees (flow estimate) | as above | setup +18.2 ps, hold +3.9 ps at FF; global route -0.5 ps and +4.8 ps after 547 more hold cells | T13 (7b802ad) |
| Port registers | within 44 ps of the clock's mean | slice 8.8 ps; top 34.1 ps (SS) over 2,152 registers | S10 (921a34b), T13 (7b802ad) |
| Cells in all | about 190,000 | 211,492 routed (8 x 25,093 slice cells + 10,748 top cells, fill and taps excluded) | S10 (921a34b), T13 (7b802ad) |
| Slice cells | about 22,000 | 22,203 at synthesis | S9 (4f92567) |
| Top's own cells | about 12,500 | 7,471 at synthesis | T13 (7b802ad) |
| SRAM macros | 48 | 48 (6 per slice) | S5 (0c3f0d7) |
| Issue rate, every streaming run | at least 100% | 100% in every run | S9 (4f92567) |
| Strobe to first instruction | at most 12 cycles | 9 to 11 cycles | S9 (4f92567) |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 93.3% and 90.0% | S9 (4f92567) |
| Coverage | 90% of lines and branches | 99.1% of lines, 99.0% of branches | S9 (4f92567) |
| Buffer depth | 288 to 384 bits | 384 | S5 (0c3f0d7) |
| Slice starting utilization | 56% | 55.93% at the floorplan | S5 (0c3f0d7) |
| Scan chains per slice | 8, within 5% | 8 of 277 or 278 flops | S5 (0c3f0d7) |
| Top scan chains | 8 through every group | 8 of 2,597 to 2,606 flops, each with 3 lockup latches; all 8 flush and capture clean on the final netlists (20,021 captured bits compared) | `check_scan_flush_top.py` on T13 (7b802ad) |
| SLVT share | at most 35% of cells | slice 9.2%, top 7.3% | S9 (4f92567), T13 (7b802ad) |
| Hold buffers | at most 10% of cell area | slice 4.4%; top 9.24% routed (1,674 cells, HB delay cells among them) | S8 (0c3f0d7 with its margins), T13 (7b802ad) |
| Static IR drop, functional peak | slice 0.3%, top 2.1% | slice 0.126% at 24.69 mW; top 0.84% (VSS, even bump parity; 0.72% at the odd), 208.1 mW with the slices | S10 (921a34b), T13 and its odd-parity variant (7b802ad) |
| Static IR drop, shift | slice 0.3%, top 2.1% | slice 0.020% at 4.86 mW; top 0.71% at both bump parities, 199.3 mW, with each slice counted at its functional 24.69 mW | S9 (4f92567), T13 shift variants (7b802ad) |
| DRC and LVS | clean | slice clean; top clean (DRC on the deck's 267 of 1,332 windows) | S10 (921a34b), T13 (7b802ad) |
| Shift-group offsets | 1.25 ns, within 150 ps | 145.5 ps worst deviation (group 3, SS) | `check_shift_offsets.tcl` on T13 (7b802ad) |
| No unknown control output after reset | none | none, RTL and final netlists, test_clk at x, 0 and 1 | `make check-four-state` in CI at a6b7eea (RTL); `make check-four-state-netlist` on T13 (7b802ad) |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | slice wires on M2 to M6, top on M2 to M7 | S9 (4f92567), T7 (0a3a938) |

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
| `make handoff` | the block's GDS, LEF, Liberty per corner (one corner a session), netlists, SPEF, constraints and scan order in `build/handoff` (run whole on T13) |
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
