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

The routed top (run T24): slices 0 to 3 in the north row and 4 to 7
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
THREADS=12` is S15 and T24, from a clean clone of commit ea35e1e into an
empty build folder (runs/t24_whole_run.rst); runs/signoff.csv, the layout
pictures and the figures below that name S15 or T24 come from it. Rows of
the targets table that name an earlier run keep that run's figure.

- The slice is signed off: S15 gives SIGNOFF PASS (27 checks passed),
  setup +13.5 ps and hold +11.6 ps, and its shift-workload power and IR
  variant passes.
- The top (T24) meets setup and hold in every mode and corner at sign-off
  (setup +15.55 ps, hold +4.67 ps), and every slew, capacitance, clock and
  port-skew item passes (worst slew 0.2485 ns against 0.32 ns; T22:
  0.3265 ns). It passes DRC, LVS, equivalence, gate-level simulation, the
  bench, coverage, mutants, power (208.23 mW) and IR, and its power and IR
  variants pass. `signoff` read SIGNOFF FAIL in the whole run only because
  the pending row for electrical still stood ("nothing fails under the
  pending row"); with the row removed (commit b1d52eb), `make top-signoff`
  on the same databases reads SIGNOFF PASS iseq_top (29 checks passed).
  The top's own sign-off is therefore met; the block is not signed off
  because the project's flat timing check fails (next item).
- The project's checks on T24 and S15 pass but flat timing: hold at FF
  misses by 3.9 ps in shift mode at `u_apb_bridge.held_address[0]` from
  `paddr[2]` and by 2.5 ps at `u_spine0.fail[11]` from slice 4's
  `bist_fail[5]`, 30 endpoints in all, where sign-off on the slices' views
  reads +8.8 and +5.7 ps. The top's hold buffers stand at 8.52% of its
  cell area (T22: 10.31%) and the shift-group offsets at 37.4 ps.
- `make handoff` builds every view and report of both levels from T24
  and S15. Both levels' timing models agree with flat timing of their own
  netlists on every checked arc (top 33 of 33, slice 27 of 27, within 1%
  or 0.5 ps); T22's failure at the top's model check is gone with the
  removal of the clock buffer without loads. The excerpt of its reports
  is runs/t24_handoff_excerpt.txt.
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
  recorded in runs/signoff.csv for both levels (S15, T24).
- The slice's sign-off (S9 to S11, S13 to S15).
- The top's slew at the die's east edge: with that column's M3 and M5
  obstructed (commit a161d93), T24's worst slew is 0.2485 ns.
- The top's hold-buffer share: 8.52% in T24 with HB1xp67 and HB2xp67 as
  the only hold cells (commit c28a290, run T23a).
- The project's own checks, each shown failing on a bad input by
  `make checks-faults`: scan flush of the slice's eight chains and of the
  top's eight chains across the shift groups, the scan order hand-off file,
  four-state simulation, scan enable spacing and the group scan enables
  held low with `test_mode`, flat timing, shift-group offsets, Vt mix and
  hold-buffer area. On T24's and S15's final databases every one passes
  but flat timing.
- Memory BIST on the final netlists of both levels (`make
  check-mbist-netlist-top`, `make check-mbist-netlist-slice`), every
  macro and background, with a planted stuck bit seen failing; it passes
  on T24's and S15's netlists.
- CI (`.ci/run`) runs the bench, coverage and mutants beside the slice flow
  through global placement with its floorplan check, the scan enable
  spacing check, top synthesis and `signoff --early` at both levels.
  It passed at commit a288301 on a clean clone under an empty HOME at 15
  cores in 11.9 minutes (12 of 12 runs), within the 20-minute aim, and at
  ad0fcd4 in 12.6 minutes; the commits after a288301 change only
  documents. At 3 cores, beside a whole run, it took 28.7 minutes at
  commit c28a290.
  On a clean clone of commit 03a1f83 with a planted fault (the reference
  model exits at import), `.ci/run` reported `FAIL model_self_test`, ran
  the other 11 checks to the end and exited with status 2.

Open (signoff/pending lists each with its figure; the bench has no open
item, so there is no tb/pending):

- Flat timing's hold misses at FF (T24, above). For the worst, the two
  analyses refer `shift_clk0`'s port budgets to different registers: the
  one nearest the mean over every register in flat timing, about 12 ps
  earlier than the one nearest the top's own mean on the views, because the
  slices' registers arrive earlier than the top's in shift mode (slices 0
  and 4 about 15 ps before the top's registers on `shift_clk0`, slices 2
  and 6 about 10 ps on `shift_clk2`, T24's flat design at FF). Why they
  do, and the 8.2 ps between slice 4's view and its netlist on the second
  path, are not traced. T22 passed at 0.0 ps with HB4xp67 hold cells that
  overshot by 46 to 61 ps on average.
- The ECO stage's first detailed routing stops at DRT-1231 on the same pin
  in every run, T24 too; the retry routes it. In T24 the pin's neighbours,
  wires and stored access point were unchanged by the ECO, and the
  router's `pin_access` alone finds access for every pin, so the error
  comes from the router's incremental routing. Its cause is not found.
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
| Timing at sign-off, every mode, SS and FF | setup and hold slack 0 ps or more | slice setup +13.5 ps, hold +11.6 ps; top setup +15.55 ps, hold +4.67 ps | S15, T24 (ea35e1e) |
| Top after its clock trees (flow estimate) | as above | setup +8.9 ps, hold +3.6 ps at FF; after global route's repair setup -2.5 ps at one endpoint, mended by the ECO stage's resizing (finish +13.7 ps, hold +5.1 ps) | T24 (ea35e1e) |
| Port registers | within 44 ps of the clock's mean | slice 8.8 ps; top 36.4 ps at SS (u_bus_register3.inst_data[7], early) | S15, T24 (ea35e1e) |
| Flat timing, both levels as one | setup and hold slack 0 ps or more | missed: -3.9 ps worst (hold, shift, FF), 30 failing endpoints; setup +12.1 ps (T22: 0.0 ps) | `make check-flat-timing` on T24 (ea35e1e) |
| Cells in all | about 190,000 | 212,029 routed (8 x 25,093 slice cells + 11,285 top cells, fill and taps excluded) | S15, T24 (ea35e1e) |
| Slice cells | about 22,000 | 22,203 at synthesis | S9 (4f92567) |
| Top's own cells | about 12,500 | 7,471 at synthesis | T16 (4877a79) |
| SRAM macros | 48 | 48 (6 per slice) | S5 (0c3f0d7) |
| Issue rate, every streaming run | at least 100% | 100% in every run (the top's goals check) | T24 (ea35e1e) |
| Strobe to first instruction | at most 12 cycles | 11 cycles at worst (the top's goals check) | T24 (ea35e1e) |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 93.3% and 90.0%; top 93.3% and 85.0% (survivors listed under Open) | S15, T24 (ea35e1e) |
| Coverage | 90% of lines and branches | slice 99.1% of lines, 99.0% of branches; top 99.6% and 99.5% | S15, T24 (ea35e1e) |
| Buffer depth | 288 to 384 bits | 384 | S5 (0c3f0d7) |
| Slice starting utilization | 56% | 55.93% at the floorplan | S5 (0c3f0d7) |
| Scan chains per slice | 8, within 5% | 8 of 277 or 278 flops | S5 (0c3f0d7) |
| Top scan chains | 8 through every group | 8 of 2,597 to 2,606 flops, each with 3 lockup latches; all 8 flush and capture clean on the final netlists (20,021 captured bits compared) | `check_scan_flush_top.py` on T24 (ea35e1e) |
| SLVT share | at most 35% of cells | slice 9.2%, top 7.0% | `check_vt_mix.tcl` on S15, T24 (ea35e1e) |
| Hold buffers | at most 10% of cell area | slice 4.37%; top 8.52% (2,149 cells; 10.31% in T22) | `check_hold_buffers.tcl` on S15, T24 (ea35e1e) |
| Static IR drop, functional peak | slice 0.3%, top 2.1% | slice 0.126% at 24.69 mW; top 0.81% at the even bump parity and 0.72% at the odd, 208.23 mW with the slices | S15; T24 and its odd-parity variant (ea35e1e) |
| Static IR drop, shift | slice 0.3%, top 2.1% | slice 0.02% at 4.86 mW; top 0.70% and 0.71% at the two bump parities, 199.36 mW, with each slice counted at its functional 24.69 mW | S15 and T24 shift variants (ea35e1e) |
| DRC and LVS | clean | slice clean (DRC on 36 of 153 windows); top clean (DRC on 267 of 1,332 windows) | S15, T24 (ea35e1e) |
| Shift-group offsets | 1.25 ns, within 150 ps | 37.4 ps worst deviation (group 0, SS; 39.5 ps in T22) | `check_shift_offsets.tcl` on T24 (ea35e1e) |
| No unknown control output after reset | none | none, RTL and final netlists, test_clk at x, 0 and 1 | `make check-four-state` in CI at 495abc1 (RTL); `make check-four-state-netlist` on T24 (ea35e1e) |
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
