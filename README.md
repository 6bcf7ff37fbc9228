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

![Placed slice partition](doc/images/slice_placed.png)

The placed slice (run S5): stream SRAMs A and B at the south (spine) end,
codebook SRAMs stacked above them on the west and east edges, the pointer,
aligner and decoders in the centre column and the output registers along the
north edge. The top (run T3, below) places slices 0 to 3 in the north row
and 4 to 7 mirrored in the south row, with the spine between them and the
bus registers in the edge channels. Both pictures are made by
`scripts/layout_image.py` from the placed databases.

![Placed top level](doc/images/top_placed.png)

## Status

**Not signed off.** Both levels are placed at 1.125 GHz within the placement
milestone. The slice is routed with its GDS. Its first whole `signoff` run
(S7) missed setup by 8.1 ps and slew on nine pins; with larger repair
margins the second (S8) passed every design check (setup +14.4 ps, hold
+11.4 ps, IR 0.126%), and only the record, written by a run with
`--record`, is still open. The
top's clock trees (T4) stopped in repair, and the top has no routing or
sign-off run yet. Each figure below names its run; S and T runs are in runs/, and
bench figures come from `signoff run --only lock,design,bench,coverage,mutants`
at the commit named.

Closed:

- Specification (doc/), reference model (model/), RTL of both levels (rtl/),
  self-checking bench (tb/) with ten runs.
- `signoff run --only lock,design,bench,mutants` passes at both levels, and
  coverage passes at the top.
- Constraints for func, mbist, shift and capture at both levels
  (constraints/), with `signoff --early` passing sdc, constrained and
  exceptions on the placed slice.
- Flow from synthesis to placement at both levels (flow/, Makefile), with the
  floorplan, scan swap, eight balanced chains, power grid and timing repair.

- The slice routed with GDS: DRC, LVS, routing, equivalence, structure,
  crossings, power and IR (0.126% against its 0.3% share) pass in sign-off
  run S7.

Open (each stays open until a whole sign-off run passes it):

- Slice: the record (a whole run with `--record`; signoff/pending).
- Top: clock trees, routing, GDS, and its whole sign-off run.
- Gate-level simulation, equivalence, structure and crossings on the top's
  final netlist.
- The project's own scripts not yet run or built: the top's scan flush
  across the shift groups, flat timing across the hierarchy, shift-group
  offsets, the top's hold-buffer area.
- signoff/pending lists every miss that a run has shown.

## Targets

The requirements' targets against what has been measured are given below.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, placement milestone | WNS no worse than -44 ps | slice +8.0 ps, top +5.4 ps (ideal clocks) | S5, T3 |
| Core clock at sign-off | 0 ps, every mode, SS and FF | slice setup +14.4 ps, hold +11.4 ps, every mode and corner; top not run | S8 |
| Cells in all | about 190,000 | 190,484 placed (8 x 22,793 + 8,140) | S5, T3 |
| Slice cells | about 22,000 | 22,209 at synthesis | S5 |
| Top's own cells | about 12,500 | 7,412 at synthesis, 8,140 placed | T1, T3 |
| SRAM macros | 48 | 48 (6 per slice) | S5 |
| Issue rate, every streaming run | at least 100% | 100% in every run | bench, 2cfc762 |
| Strobe to first instruction | at most 12 cycles | 9 to 11 cycles | bench, 2cfc762 |
| Mutants caught (sign-off bar) | 26 of 30, 14 of 20 | top 28 and 17, slice 28 and 18 | bench, 2cfc762 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.5% of branches | bench, 2cfc762 |
| Buffer depth | 288 to 384 bits | 384 | S5 |
| Slice starting utilization | 56% | 55.93% at the floorplan | S5 |
| Slice aspect | near 1:2 | 81.2 x 162.5 um | S5 |
| Scan chains per slice | 8, within 5% | 8 of 277 or 278 flops | S5 |
| SLVT share | at most 35% of cells | slice 8.9% after its clock tree, top 4.2% | `make check-vt-mix` |
| Hold buffers | at most 10% of cell area | slice 4.14% after its clock tree; top not run | S6, `make check-hold-buffers-slice` |
| Static IR drop | 0.3% slice, 2.1% top | slice 0.126% at the workload's power (23.6 mW); top not run | S7 |
| DRC and LVS | clean | slice clean; top not run | S7 |
| Shift-group offsets | 1.25 ns, within 150 ps | not run (the top has no clock tree yet) | |
| Scan flush through every chain | all chains | slice: 8 of 8 chains after its clock tree; top not built | `make check-scan-flush-slice` |
| No unknown control output after reset | none | none, RTL and placed netlists, test_clk at x, 0 and 1 | `make check-four-state` |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | held by the flow settings and the floorplan check | S5 |

The top's own logic comes to 7,412 cells at synthesis against the estimate
of 12,500, with the buffer depth set to 384 bits by the slice's count. About
3,000 of them are the bus and pipeline registers; no logic was added to
reach the estimate.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator,
KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` runs them (the test command) |
| `make` | both levels through placement, with pictures |
| `make slice-place`, `make top-place` | one level through placement |
| `python3 model/iseq_model.py --self-test` | the reference model's own test |
| `python3 model/iseq_cases.py --check` | the bench's case files against a fresh generation |
| `make checks`, `make checks-faults` | the project's own checks, and each shown failing on a bad input |

A stage reruns only when the content of its inputs changes. Build results
go to `build/`, which is never committed.

## Repository

| Folder | Contents |
|---|---|
| doc/ | design specification, interface specification, review table, integration notes |
| rtl/ | SystemVerilog of the slice, the top and the shared wrappers |
| tb/, model/, tests/ | bench, reference model, generated case files |
| constraints/ | SDC by level and mode |
| flow/, scripts/ | flow stages and the project's own checks |
| designs/, signoff/ | sign-off configuration and the specification's limits |
| runs/ | run table and records |
