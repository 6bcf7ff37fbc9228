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

The routed top (run T32): slices 0 to 3 in the north row and 4 to 7
mirrored in the south row, the spine between them and the bus registers in
the edge channels. The channels beside the slices hold no rows or cells.
Runs from the spine to the edge channels cross the slices on M7, the
vertical lines over them.

The routed slice (run S16) is pictured in doc/images/slice_routed.png:
stream SRAMs A and B at the south (spine) end, codebook SRAMs stacked above
them on the west and east edges, the pointer, aligner and decoders in the
centre column and the output registers along the north edge. Both pictures
show signal wires and are made by `scripts/layout_image.py` from the final
DEF.

## Status

**Both levels of the head are signed off, at commit cedf6b3 (runs S18
and T32).** One run of `make signoff RECORD=--record THREADS=12` at
cedf6b3 gave SIGNOFF PASS at both levels (runs/t31_whole_run.rst). The
run took the slice (built at 3462e0e, S18) and the top's placement (built
at 8001c44) as built earlier in the same clone, since no later commit
changed their inputs, and redid the top from its ECO stage on the routed
database of T31 (the top from its tree stage at cb10f41). It is not a run
from an empty build folder; release 1.0 (commit 2f2df51, S16 and T27,
doc/release.rst) is the last whole run from a clean clone. Every power
and IR variant and all 14 project checks passed in the same run.
runs/signoff.csv, the top's layout picture and the figures below that
name S18 or T32 come from it. Later commits change the hand-off model
check (5641dfb), the scan order walk's code with the same chain order on
T32 (8950cea), documents and run records only.

- The slice (S18) reads SIGNOFF PASS with 27 checks passed: setup
  +2.39 ps, hold +11.7 ps, power 24.70 mW, IR 0.157%. Its shift-workload
  variant passes.
- The top (T32) reads SIGNOFF PASS with 29 checks passed: setup +16.1 ps
  (func, SS), hold +3.7 ps (shift, FF), port skew for `clk` 30.2 ps
  against 44.4, slew 0.2419 ns against 0.32, DRC (on 267 of 1,332
  windows) and LVS clean, power 208.39 mW, IR 0.91%. The odd bump parity
  (0.96%) and the shift workload at both parities (0.70%, 0.71%) pass.
- Flat timing across the hierarchy passes with +2.4 ps worst slack
  (setup, func, SS).
- The hand-off step of the run stopped at the top's model check, on two
  clock gate clones that drive nothing (Open, below). With the check
  mended (commit 5641dfb), `make handoff` on the run's build folder built
  every view and report of both levels, and both levels' timing models
  agree with flat timing of their own netlists on every checked arc (top
  33 of 33, slice 27 of 27). The excerpt of its reports is
  runs/t32_handoff_excerpt.txt.
- `signoff run --release` at each level, on the run's build folder at
  commit 5641dfb (whose flow, constraints and RTL are cedf6b3's), read
  SIGNOFF PASS with the release bars applied: iseq_slice with 28 checks
  passed and iseq_top with 30, the record check among them.
- Since release 1.0 the top's RTL has been changed to mend three reset
  faults (design review, rows R16 to R18): a core reset pulse with no
  `clk` edge inside let one instruction of the old stream out on six
  buses, `pready` and `pslverr` changed between `pclk` edges when `rst_n`
  fell, and an APB reset could tear a register write. The bus registers
  now hold their valid bits low until the slices' own reset has cleared
  the slices' outputs, `rst_n` reaches the APB end only through `pclk`
  flops, and the register file's write enable comes from the bridge's
  perform flop alone. The bench and `make check-reset-write-enable` check
  these cases, and each check was seen failing on the RTL before the mend
  (runs/t29_whole_run.rst). The slice's RTL is unchanged. The mends were
  laid out by the flow's own stages, with no ECO patch of the netlist or
  metal, so no such patch scripts exist. T32 is the first run of these
  mends that passes sign-off at the top.
- What closed the top since T30c: the tree builder places a buffer at
  least every 60 um along its wires (commit b20c5d5), which took the
  loader's leaf clock off the far end of a 122 um level and met port skew
  and all but one hold endpoint in T31; the ECO then puts delay cells on
  a branch of the hold path that has setup to give where
  `repair_timing -hold` stops (commit cedf6b3, `flow/iseq_top/hold_branch.tcl`),
  which met T31's last miss (-4.2 ps at `u_loader.last_word`). The top's
  scan order check now takes a gate only by its own name and compares
  enables through their buffers; in T31 it had passed a fault case
  through the tree's buffers named after a gate.
- The RTL was frozen at commit 0c3f0d7. Later RTL changes need a reason from
  a report, a review or a failing test. One has been made since: each
  group's chains now enter its first slice through an AND cell held open by
  `test_mode`, because T7's equivalence checks found the scan inputs of
  slices 0 to 3 driven by the top's stitched flops instead of their RTL
  drivers (32 pins). The RTL was frozen again at commit ea39ebb, which made
  that change. The reset mends (commits 9615378 and 8001c44) are the
  second such change, from a failing simulation of short resets and a
  review of the revised handshake.

signoff/pending is empty.

Closed:

- Specification (doc/), reference model (model/), RTL of both levels (rtl/)
  and the self-checking bench (tb/) with twelve runs.
- Constraints for func, mbist, shift and capture at both levels
  (constraints/), with `signoff --early` passing at both levels.
- `make signoff` from a clean checkout of commit 2f2df51 to GDS at both
  levels, every sign-off run and variant, the project's checks and the
  hand-off views (S16 and T27, release 1.0).
- Sign-off of both levels at the head's RTL and flow: S18 and T32 at
  commit cedf6b3, with every variant and project check, recorded in
  runs/signoff.csv; not from an empty build folder (above).
- The project's own checks, each shown failing on a bad input by
  `make checks-faults`: scan flush of the slice's eight chains and of the
  top's eight chains across the shift groups, the scan order hand-off file,
  four-state simulation, scan enable spacing and the group scan enables
  held low with `test_mode`, flat timing, shift-group offsets, Vt mix and
  hold-buffer area. On S16's and T27's final databases every one passes,
  and on S18's and T32's.
- Memory BIST on the final netlists of both levels (`make
  check-mbist-netlist-top`, `make check-mbist-netlist-slice`), every
  macro and background, with a planted stuck bit seen failing; it passes
  on S16's and T27's netlists and on S18's and T32's.
- CI (`.ci/run`) runs the bench, coverage and mutants beside the slice flow
  through global placement with its floorplan check, the scan enable
  spacing check, top synthesis and `signoff --early` at both levels.
  On clean clones under an empty HOME it passed 12 of 12 runs at 15
  cores in 11.9 minutes at commit a288301 and in about 15 minutes at
  commit 7f5d61a, within the 20-minute aim. At 3 cores beside a whole
  run it takes 25 to 29 minutes; 12 of 12 passed so at commits b472329,
  8a6d878 and 0caea63.
  At commit 08bcf38, with the reset checks added, 13 of 13 passed in
  21 minutes at 3 cores beside a whole run, under an empty HOME, and so
  they did at commits ddde49a (21 minutes) and 0d8ef72 (19 minutes). At
  commits 2962f4b, 6671fb8 and 18bd493, on clean clones under an empty
  HOME at 15 cores, 13 of 13 passed in 8 to 9 minutes, and at commit
  d780080 in 27 minutes at 3 cores beside a whole run. At commits 881e5da
  and 3e2772f, on clean clones under an empty HOME at 15 cores, 13 of 13
  passed in 8.5 and 8.2 minutes.
  On a clean clone of commit 03a1f83 with a planted fault (the reference
  model exits at import), `.ci/run` reported `FAIL model_self_test`, ran
  the other 11 checks to the end and exited with status 2.

Open (signoff/pending is empty; the bench has no open item, so there is
no tb/pending):

- The head's sign-off (S18 and T32) reused the slice and the top's
  placement built earlier in the same clone; no whole run from an empty
  build folder has been made since release 1.0. Since the top's placement
  is not exactly repeatable (below), such a run may not rebuild T32
  exactly.
- Two clones of the groups' clock gates that the tree builder made,
  `clone_1_u_test_control.u_group3_gate.u_cell` and
  `clone_2_u_test_control.u_group0_gate.u_cell`, drive nothing in T32.
  They are left in the layout (two ICGx1 and their tie cells); the flow
  does not remove cells without loads. Found by the hand-off model check.
- The ECO's hold cells on a branch (`flow/iseq_top/hold_branch.tcl`) use
  fixed delays for HB1xp67 (9 ps at FF, 30 ps at SS, from T31's final
  database), and an edited net is read without its extracted wire for the
  rest of the ECO session, so the ECO's own hold figures after it are
  pessimistic and its setup figures optimistic on those nets; sign-off
  judges the routed result.
- `clk` must run at four or more times the frequency of `pclk` for the
  reset counts of the interface specification, section 7.4 (section 2.1);
  the block is rated at 11.25. Lower ratios are not supported.
- After a `presetn` pulse that ends shortly before a `pclk` edge, the
  `pclk` end may leave reset at the fourth rising edge instead of the
  third (interface specification, section 7.4). The bench's `presetn`
  pulses last 11.5 ns or more, so only the third-edge case is simulated.
- `clk` must run from each reset until three `clk` edges after the APB
  bridge's `pclk` end has left reset, at most six `pclk` periods after the
  release. With `clk` stopped across a release, after an even number of
  APB accesses, the bridge's core end stays in reset and the next access
  waits without `pready` until the next reset with `clk` running (`make
  probe-apb-reset-clock`). The integration notes (section 7) give this as
  a rule for integration.
- At a core reset an access that the core end has already performed may
  end with OKAY (interface specification, section 7.4); the reset then
  clears what it wrote.
- The ECO stage's first detailed routing stopped at DRT-1231 in every run
  from T22 to T26 and was routed clean by the stage's retry. In T27 it did
  not occur; in T28 it stopped three tries, each on a scan pin (SE or SI)
  of a scan flop, and the fourth and last routed; in T30c it stopped two
  tries, again on an SE and an SI pin, and the third routed; in T31 and
  T32 the first try routed. Its cause is
  not found.
- The ECO's hold repair in T27 stopped at +2.8 ps at FF against its 5 ps
  margin at `u_loader.record_address[3]` (RSZ-0064). `make
  probe-eco-hold-bound` reads there, on T27's final database, hold +3.1 ps
  at FF in shift and setup +28.7 ps at SS in func on the same data path,
  which already holds an HB2xp67 (34.1 ps at SS, 17.2 at FF). The repair
  keeps a 10 ps setup margin, so it had 18.7 ps to spend; that this is why
  it added nothing is inferred, not traced in the resizer
  (runs/t28_whole_run.rst, section 5). In T31 it stopped so at
  `u_loader.last_word`, where the endpoint's own net carries a setup path;
  since commit cedf6b3 the ECO's hold branch step puts cells ahead of an
  earlier pin of the hold path instead.
- The slice's setup margin at sign-off fell from +14.4 ps (S16) to
  +2.8 ps (S17) once its scan enable paths no longer set the flow's worst
  slack: the fetch window path `u_fetch.u_pointer.pointer[93]` to
  `u_fetch.window[108]` lost 29.6 ps from global route to extraction, and
  its capture clock arrives 43 ps before its launch clock. The flow's
  30 ps setup margin at global route covered S7 to S16 but not this; the
  path was not repaired. S18, the head's slice, reads +2.39 ps.
- The top's placement stage is not exactly repeatable at 12 threads: on
  one global placement, fourteen runs gave two placed databases that
  differ in the orientation of one or two cells, seven each (`make
  probe-top-place-repeat`). Which step decides it was not isolated. Two
  whole runs of one commit can therefore differ slightly from the top's
  placement on. The slice's route in S16 differs slightly from S15's
  (8 um of wire) with no slice input changed; the slice's stages up to its
  placement repeated exactly in the tests of T28's record, and its route
  was not repeated.
- Shift-group offsets rose from 37.4 ps (T24) to 53.0 ps (T27) and
  65.8 ps (T32) against 150 ps; not traced.
- The slice views' early derate is one value (0.88, from SS) for every
  corner; `make probe-slice-view-ratio` gives the ratios at each corner.
- Surviving mutants. The mutants check passes at both levels, and nine
  sampled mutants survive the bench (five at the top, four in the slice).
  Each was applied by hand to a scratch copy of the RTL, with a counter
  that showed it taking effect, and none is visible at the ports: extra
  memory clocks or reads whose data no output uses, a bit that a
  comparison ignores, a reset value that a mode bit masks, a consistent
  address permutation and a fetch case that cannot occur (k-induction).
  The specification, section 9.3, gives each with its reason. No bench
  case was added for them.
- `duplicates` lists two pairs in scripts/, both alike by shape only: the
  closing verdict lines of two Python checks, and a table of named arcs.
  They were left.

## Targets

The requirements' targets against what has been measured are given below.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS, placement milestone | WNS no worse than -44 ps | slice +8.0 ps, top +5.4 ps (ideal clocks) | S5 (0c3f0d7), T3 (944c5b3) |
| Timing at sign-off, every mode, SS and FF | setup and hold slack 0 ps or more | slice setup +2.39 ps, hold +11.7 ps; top setup +16.1 ps (func, SS), hold +3.7 ps (shift, FF) | S18, T32 (cedf6b3) |
| Top after its clock trees (flow estimate) | as above | setup +12.0 ps, hold +4.2 ps at FF; after global route's repair setup +7.8 ps, hold -1.1 ps; finish +15.7 ps, hold +5.0 ps | T31 (cb10f41), finish T32 (cedf6b3) |
| Port registers | within 44 ps of the clock's mean | slice 14.1 ps; top 30.2 ps for clk at SS (u_bus_register6.inst_data[79], early), 36.9 ps for shift_clk3 at SS (T31) against its 250 ps | S18, T32 (cedf6b3); T31 (cb10f41) |
| Flat timing, both levels as one | setup and hold slack 0 ps or more | met: +2.4 ps worst (setup, func, SS) | `make check-flat-timing` on T32 (cedf6b3) |
| Cells in all | about 190,000 | 211,012 routed (8 x 25,039 slice cells + 10,700 top cells, fill and taps excluded) | S18, T32 (cedf6b3) |
| Slice cells | about 22,000 | 22,203 at synthesis | S9 (4f92567) |
| Top's own cells | about 12,500 | 7,471 at synthesis | T16 (4877a79) |
| SRAM macros | 48 | 48 (6 per slice) | S5 (0c3f0d7) |
| Issue rate, every streaming run | at least 100% | 100% in every run (the top's goals check) | T32 (cedf6b3) |
| Strobe to first instruction | at most 12 cycles | 11 cycles at worst (the top's goals check) | T32 (cedf6b3) |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 93.3% and 90.0%; top 93.3% and 85.0% (survivors in the specification, section 9.3) | S18, T32 (cedf6b3) |
| Coverage | 90% of lines and branches | slice 99.1% of lines, 99.0% of branches; top 99.6% and 99.5% | S18, T32 (cedf6b3) |
| Buffer depth | 288 to 384 bits | 384 | S5 (0c3f0d7) |
| Slice starting utilization | 56% | 55.93% at the floorplan | S5 (0c3f0d7) |
| Scan chains per slice | 8, within 5% | 8 of 277 or 278 flops | S5 (0c3f0d7) |
| Top scan chains | 8 through every group | 8 of 2,597 to 2,607 flops, each with 3 lockup latches; all 8 flush and capture clean on the final netlists (20,153 captured bits compared) | `check_scan_flush_top.py` on T32 (cedf6b3) |
| SLVT share | at most 35% of cells | slice 8.5%, top 5.5% | `check_vt_mix.tcl` on S18, T32 (cedf6b3) |
| Hold buffers | at most 10% of cell area | slice 4.39%; top 6.47% (1,603 cells) | `check_hold_buffers.tcl` on S18, T32 (cedf6b3) |
| Static IR drop, functional peak | slice 0.3%, top 2.1% | slice 0.157% at 24.70 mW; top 0.91% at the even bump parity and 0.96% at the odd, 208.39 mW with the slices | S18; T32 and its odd-parity variant (cedf6b3) |
| Static IR drop, shift | slice 0.3%, top 2.1% | slice 0.03% at 4.83 mW; top 0.70% and 0.71% at the two bump parities, 199.47 mW, with each slice counted at its functional power | S18 and T32 shift variants (cedf6b3) |
| DRC and LVS | clean | slice clean (DRC on 36 of 153 windows); top clean (DRC on 267 of 1,332 windows) | S18, T32 (cedf6b3) |
| Shift-group offsets | 1.25 ns, within 150 ps | 65.8 ps worst deviation (group 3, SS; 37.4 ps in T24) | `check_shift_offsets.tcl` on T32 (cedf6b3) |
| No unknown control output after reset | none | none, RTL and final netlists, test_clk at x, 0 and 1 | `make check-four-state` in CI (RTL); `make check-four-state-netlist` on T32 (cedf6b3) |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | slice wires on M2 to M6, top on M2 to M7 (10,734 um on M7) | S9 (4f92567), T32 (cedf6b3) |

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
| `make probe-slice-view-ratio` | early against late output arrival of the routed slice at SS, TT and FF, behind the slice views' early derate |
| `make probe-apb-reset-clock` | the APB bridge across resets with `clk` running and stopped |
| `make probe-eco-hold-bound` | one endpoint's setup at SS and hold at FF as the ECO stage sees them on the routed top (`ECO_BOUND_PIN`) |
| `make probe-top-place-repeat` | the top's placement stage run `PLACE_REPEATS` times on one global placement, with the placed databases' checksums |

A stage reruns only when the content of its inputs changes. Build results
go to `build/`, which is never committed. The whole runs pin `THREADS=12`.
At a fixed thread count the flow does not always repeat exactly: the top's
placement stage gives one of two placements that differ in a cell's
orientation (`make probe-top-place-repeat`), and S16's slice route differs
from S15's by 8 um of wire with no input changed.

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
