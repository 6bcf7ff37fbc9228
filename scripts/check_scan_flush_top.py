#!/usr/bin/env python3
# ============================================================================
# check_scan_flush_top.py : scan flush and capture through every top chain
# ============================================================================

# Run as: scripts/check_scan_flush_top.py --top-database FILE --slice-database FILE
#         --top-chains FILE --slice-chains FILE --work FOLDER [--order FILE]
# With --order it writes the chain order from the netlist walk and stops
# before the simulation.

# Verilator simulates, because Icarus would take hours over the top's
# 190,000 cells and 16,000 test clock cycles. Flops, latches and clock gates
# are written from the Liberty as plain processes, because with the kit's
# primitives Verilator let a flop behind a clock gate update before a
# neighbour on a shorter clock branch had sampled it.

import argparse
import random
import re
import sys
import time
from collections import deque
from pathlib import Path

from netlist_simulation import (Evaluator, build_verilator, evaluate, not_run, prepare_verilator_models,
                                print_problems, read_chain_report, read_connections, read_latches, read_liberty, run,
                                split_port, write_netlist)

KEY          = "scan_flush_top"
GROUPS       = 4
CHAINS       = 8
MARGIN       = 16
SETTLE_EDGES = 4
HELD_PORTS   = {"clk": 0, "pclk": 0, "rst_n": 1, "presetn": 1, "mbist_mode": 0}
TESTER       = {"test_clk", "test_mode", "scan_enable", "scan_in"}


def fail(reason):
    not_run(KEY, reason)

# ============================================================================
# Netlists
# ============================================================================


def netlist_of(level, database, work, threads, timeout):
    """Netlist without physical cells, and connections, of one level."""
    folder = work / level
    if write_netlist(database, folder, threads, timeout) != 0:
        fail(f"openroad could not write the {level} netlist ({folder / 'netlist.log'})")
    return folder / "netlist.v", read_connections(folder / "connections.tsv")


def flatten(top, part, instances):
    """One netlist of the top with every slice instance opened, slice
    objects named instance/object and slice port nets joined to top nets."""
    ports, cells, drivers = top
    part_ports, part_cells, part_drivers = part
    flat_cells = {name: entry for name, entry in cells.items() if name not in instances}
    flat_drivers = {net: driver for net, driver in drivers.items()
                    if not (driver[0] == "cell" and driver[1] in instances)}

    for instance in instances:
        pins = cells[instance][1]
        alias = {}
        for port, (direction, net) in part_ports.items():
            if port in pins:
                alias.setdefault(net, pins[port][1])

        def name(net):
            return alias.get(net, f"{instance}/{net}")

        for cell, (master, cell_pins) in part_cells.items():
            flat_cells[f"{instance}/{cell}"] = (master, {pin: (direction, name(net))
                                                         for pin, (direction, net) in cell_pins.items()})
        for net, driver in part_drivers.items():
            if driver[0] == "cell":
                flat_drivers[name(net)] = ("cell", f"{instance}/{driver[1]}", driver[2])
    return ports, flat_cells, flat_drivers

# ============================================================================
# Chains
# ============================================================================


def read_top_chains(path):
    """Top flops of each chain and shift group, in shift order."""
    segments = {}
    for fields, flops in read_chains(path):
        if int(fields[2]) != len(flops):
            fail(f"{path} gives {fields[2]} flops for chain {fields[0]} in group {fields[1]} and lists {len(flops)}")
        segments[(int(fields[0]), int(fields[1]))] = flops
    return segments


def read_chains(path):
    try:
        return read_chain_report(path)
    except ValueError as error:
        fail(str(error))


def trace_chain(chain, elements, ports, cells, drivers, liberty, latches, constants):
    """Walk from scan_out[chain] back to scan_in[chain] through buffers,
    inverters, gates held open by constants and latches. Gives the flops
    met, each with the inversions, latch count and latch names between it
    and the next."""
    port = f"scan_out[{chain}]"
    if port not in ports:
        return None, f"the netlist has no port {port}"
    net = ports[port][1]
    found = []
    inversions = 0
    latch_count = 0
    latch_names = []
    steps = 0
    while True:
        steps += 1
        if steps > 40 * (len(elements) + 10):
            return None, "the walk did not end"
        driver = drivers.get(net)
        if driver is None:
            return None, f"net {net} has no driver, after {len(found)} flops from the end"
        if driver[0] == "port":
            if driver[1] != f"scan_in[{chain}]":
                return None, f"the chain reaches port {driver[1]}"
            found.append(("scan_in", inversions, latch_count, latch_names))
            break
        _, name, pin = driver
        master, pins = cells[name]
        cell = liberty.get(master)
        if cell and cell["state"] and cell["outputs"].get(pin) is not None:
            found.append((name, inversions, latch_count, latch_names))
            inversions, latch_count, latch_names = 0, 0, []
            net = pins["SI"][1] if "SI" in pins else None
            if net is None:
                return None, f"{name} ({master}) has no scan input"
            continue
        if master in latches:
            data, output, inverted = latches[master]
            latch_count += 1
            latch_names = [name] + latch_names
            inversions += inverted
            net = pins[data][1]
            continue
        function = cell["outputs"].get(pin) if cell else None
        if function is None:
            return None, f"the chain meets {name} ({master}) pin {pin}, after {len(found)} flops from the end"
        inputs = constants.inputs(pins)
        open_pins = [input_pin for input_pin, value in inputs.items() if value is None]
        if len(open_pins) != 1:
            return None, f"{name} ({master}) has {len(open_pins)} inputs not held by test_mode"
        low = evaluate(function, dict(inputs, **{open_pins[0]: 0}))
        high = evaluate(function, dict(inputs, **{open_pins[0]: 1}))
        if low is None or high is None or low == high:
            return None, f"{name} ({master}) does not pass its input {open_pins[0]}"
        inversions += low
        net = pins[open_pins[0]][1]
    found.reverse()
    return found, None


def cell_driver(net, cells, drivers):
    """The cell that drives a net, as (name, pin, master, pins), or None
    for a port or an undriven net."""
    driver = drivers.get(net)
    if driver is None or driver[0] == "port":
        return None
    _, name, pin = driver
    master, pins = cells[name]
    return name, pin, master, pins


def buffered_source(net, cells, drivers, liberty, constants):
    """The net that a chain of plain buffers carries to this net: timing
    repair buffers a clock gate's enable, so a clone's enable net differs
    from its gate's (T31). Inverters and any other logic end the walk."""
    for _ in range(200):
        driver = cell_driver(net, cells, drivers)
        if driver is None:
            return net
        _, pin, master, pins = driver
        cell = liberty.get(master)
        function = (cell or {}).get("outputs", {}).get(pin)
        if function is None or cell["state"]:
            return net
        inputs = constants.inputs(pins)
        if len(inputs) != 1:
            return net
        (input_pin,) = inputs
        if evaluate(function, {input_pin: 0}) != 0 or evaluate(function, {input_pin: 1}) != 1:
            return net
        net = pins[input_pin][1]
    return net


def clock_group(net, cells, drivers, liberty, constants):
    """Shift group whose gate drives a clock net, through buffers, clock
    gates and gates held open by test_mode, or None. A clock gate with the
    enable of a group's gate, clocked from that group's multiplexer ahead
    of the gate, is a clone of it: the slices' taps and the late leaf taps
    are such clones, fed from the tree between the multiplexer and the
    gate, whose buffers and nets may carry the gate's name (T30c, T31).
    Group 0's and 1's gates share one enable net, so the multiplexer tells
    the group, and the enable of the last clock gate before it whether the
    register is gated as its group is. Enables are compared at the net
    that their buffers carry."""
    last_enable = None
    for _ in range(200):
        driver = cell_driver(net, cells, drivers)
        if driver is None:
            return None
        name, pin, master, pins = driver
        # The gate itself or a clone made by the tree builder; the tree's
        # buffers named after the gate's clock input lie ahead of it, and
        # are walked through (T31)
        group = re.search(r"(?:^|clone_\d+_)u_test_control\.u_group(\d)_gate\.u_cell$", name)
        if group and master.startswith("ICG"):
            return int(group.group(1))
        group = re.search(r"u_test_control\.u_group(\d)_mux\.", name)
        if group:
            gate = cells.get(f"u_test_control.u_group{group.group(1)}_gate.u_cell")
            if gate is None or last_enable is None or \
                    buffered_source(last_enable, cells, drivers, liberty, constants) != \
                    buffered_source(gate[1]["ENA"][1], cells, drivers, liberty, constants):
                return None
            return int(group.group(1))
        if master.startswith("ICG"):
            last_enable = pins.get("ENA", (None, None))[1]
            net = pins["CLK"][1]
            continue
        function = (liberty.get(master) or {}).get("outputs", {}).get(pin)
        if function is None or liberty[master]["state"]:
            return None
        open_pins = [input_pin for input_pin, value in constants.inputs(pins).items() if value is None]
        if len(open_pins) != 1:
            return None
        net = pins[open_pins[0]][1]
    return None


def chain_passes(order, inverted, cells, liberty):
    """For each position, whether its QN shows the bit that entered the
    chain inverted, counting the inverters in front of every flop."""
    running, passes = 0, []
    for position, name in enumerate(order):
        master = cells[name][0]
        state, inverse, next_state = liberty[master]["state"]
        passed = []
        for value in (0, 1):
            held_state = evaluate(next_state, {"SE": 1, "SI": value ^ inverted[position]})
            passed.append(None if held_state is None else
                          evaluate(liberty[master]["outputs"]["QN"], {state: held_state, inverse: 1 - held_state}))
        if None in passed or passed[0] == passed[1]:
            fail(f"{name} ({master}) does not pass its scan input with SE high")
        running ^= passed[0]
        passes.append(running)
    return passes

# ============================================================================
# Chain order file
# ============================================================================


def capture_inverts(master, liberty):
    """Whether QN shows the value captured at D inverted, or None."""
    state, inverse, next_state = liberty[master]["state"]
    held_state = evaluate(next_state, {"SE": 0, "D": 0})
    if held_state is None:
        return None
    return evaluate(liberty[master]["outputs"]["QN"], {state: held_state, inverse: 1 - held_state})


def write_order(path, args, chains, walks, links, plan_groups, cells, drivers, liberty, constants):
    """The chain order as handed off, from the netlist walk. Gives the
    problems found, and writes the file only when there are none."""
    problems = []
    blocks = []
    for chain, order in enumerate(chains):
        found = walks[chain]
        inverted, inverted_out = links[chain]
        passes = chain_passes(order, inverted, cells, liberty)
        rows = []
        for position, name in enumerate(order):
            master, pins = cells[name]
            group = clock_group(pins["CLK"][1], cells, drivers, liberty, constants)
            if group != plan_groups[chain][position]:
                problems.append(f"chain {chain} position {position} {name} is clocked by group {group}, "
                                f"where the chain order places it in group {plan_groups[chain][position]}")
            captured = capture_inverts(master, liberty)
            if captured is None:
                problems.append(f"chain {chain} position {position} {name} ({master}) has no captured value at QN")
                captured = 0
            polarity = captured ^ passes[-1] ^ passes[position] ^ inverted_out
            rows.append((str(chain), str(position), name, master, str(group), "inverted" if polarity else "true"))

        header = [f"# chain {chain} from scan_in[{chain}] to scan_out[{chain}], {len(order)} flops, "
                  f"scan_in seen {'inverted' if passes[-1] ^ inverted_out else 'true'} at scan_out"]
        for position in range(len(order)):
            for latch in found[position][3]:
                header.append(f"# lockup latch {latch} ({cells[latch][0]}) between positions {position - 1} and "
                              f"{position}, group {plan_groups[chain][position - 1]} to {plan_groups[chain][position]}")
        blocks.append((header, rows))
    if problems:
        return problems

    widths = [max(len(row[column]) for _, rows in blocks for row in rows) for column in range(6)]
    columns = ("chain", "position", "instance", "cell", "group", "polarity")
    widths = [max(width, len(column)) for width, column in zip(widths, columns)]

    def line(fields):
        return "  ".join(field.ljust(width) for field, width in zip(fields, widths)).rstrip()

    def source(name):
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(Path(name).stat().st_mtime))
        return f"{name} ({stamp})"

    text = [f"# {path.name} : scan chain order of iseq_top, written by scripts/check_scan_flush_top.py --order",
            f"# top database    {source(args.top_database)}",
            f"# slice database  {source(args.slice_database)}",
            f"# chain reports   {args.top_chains}, {args.slice_chains}",
            "# Position 0 is nearest scan_in. Slice flops are named u_sliceN/flop. Polarity is how",
            "# scan_out shows the value that the flop captured at D.",
            "#",
            "# " + line(columns)]
    for header, rows in blocks:
        text += [""] + header + [line(row) for row in rows]
    partial = path.with_name(path.name + ".partial")
    partial.write_text("\n".join(text) + "\n")
    partial.replace(path)
    return []

# ============================================================================
# Bench
# ============================================================================

BENCH = """\
// ============================================================================
// scan_flush_top_tb.sv : written by check_scan_flush_top.py
// ============================================================================

`timescale 1ns/1ps

module scan_flush_top_tb;

{declarations}

    logic [9:0] vectors [{cycles}];
    string      vector_file;
    int         waited;

    iseq_top dut (
{connections}
    );

    // test clock, 400 MHz
    initial begin
        test_clk = 1'b0;
        forever #1.25 test_clk = ~test_clk;
    end

    // The tester samples and drives its pins 2.0 ns after each rising edge.
    task automatic tester_edge();
        @(posedge test_clk);
        #2.0;
    endtask

    initial begin
{held}
        test_mode   = 1'b0;
        scan_enable = 1'b0;
        scan_in     = '0;
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            $display("error: +vectors=FILE is required");
            $finish;
        end
        $readmemh(vector_file, vectors);

        // outside the test modes
        repeat (8) tester_edge();
        $display("idle %b %b", shift_phase, scan_out);

        // test mode, then the tester's 16 cycles after shift_phase rises
        test_mode = 1'b1;
        waited = 0;
        do begin
            tester_edge();
            waited++;
        end while (!shift_phase && waited < 32);
        $display("entry %0d", waited);
        repeat (16) tester_edge();
        while (!shift_phase) tester_edge();

        // One vector a shift cycle: {{odd, scan_enable, scan_in}}. scan_in
        // changes after a shift_clk0 edge, and scan_enable after that edge
        // or the next, as odd says.
        for (int cycle = 0; cycle < {cycles}; cycle++) begin
            $display("edge %0d %b %b", 2 * cycle, shift_phase, scan_out);
            scan_in = vectors[cycle][7:0];
            if (!vectors[cycle][9]) scan_enable = vectors[cycle][8];
            tester_edge();
            $display("edge %0d %b %b", 2 * cycle + 1, shift_phase, scan_out);
            if (vectors[cycle][9]) scan_enable = vectors[cycle][8];
            tester_edge();
        end
        $display("done {cycles}");
        $finish;
    end

endmodule
"""


def write_bench(path, ports, held, cycles):
    widths = {}
    directions = {}
    for name, (direction, _) in ports.items():
        base, bit = split_port(name)
        widths[base] = max(widths.get(base, 0), bit + 1)
        directions[base] = direction
    declarations = []
    connections = []
    for base in sorted(widths):
        width = widths[base]
        declarations.append(f"    logic {'' if width == 1 else f'[{width - 1}:0] '}{base};")
        connections.append(f"        .{base} ({base})")
    values = [f"        {base} = {widths[base]}'h{value:x};" for base, value in sorted(held.items())]
    path.write_text(BENCH.format(declarations="\n".join(declarations), connections=",\n".join(connections),
                                 held="\n".join(values), cycles=cycles))
    return widths, directions

# ============================================================================
# Tester model
# ============================================================================


def schedule(vectors):
    """Shift and capture edges of the test clock that the switching rules
    of the interface specification, section 8.2, give for the vectors. Edge
    n is the rising edge before tester time n, and even edges are
    shift_clk0 edges."""
    shifts, captures = [], []
    change, rising = None, False
    enable = 0
    for n in range(2 * len(vectors)):
        if change is not None and n % 2 == 0:
            distance = n - change
            if rising and distance >= 6:
                shifts.append(n)
            if not rising and 1 <= distance <= 3:
                shifts.append(n)
            if not rising and distance in (8, 9):
                captures.append(n)
        odd, value, _ = vectors[n // 2]
        if odd == n % 2 and value != enable:
            enable = value
            change, rising = n, bool(value)
    return shifts, captures


def lag_of(inputs, outputs):
    """Shift count from scan_in to scan_out that explains the flush, and its
    polarity: the lag d with outputs[m] = inputs[m - d + 1] ^ p throughout."""
    count = len(inputs)
    packed_in = int("".join(map(str, reversed(inputs))) or "0", 2)
    packed_out = int("".join(map(str, reversed(outputs))) or "0", 2)
    best = None
    for lag in range(1, count - MARGIN + 1):
        window = count - lag + 1
        mask = (1 << window) - 1
        shifted = packed_out >> (lag - 1)
        for polarity in (0, 1):
            wrong = bin((shifted ^ packed_in ^ (mask if polarity else 0)) & mask).count("1")
            if best is None or wrong < best[2]:
                best = (lag, polarity, wrong)
        if best[2] == 0:
            break
    return best or (0, 0, count)

# ============================================================================
# Check
# ============================================================================


def main():
    started = time.time()
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-database", required=True)
    parser.add_argument("--slice-database", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for each tool run")
    parser.add_argument("--order", help="write the chain order to this file and stop before the simulation")
    args = parser.parse_args()
    if args.order:
        global KEY
        KEY = "scan_order_top"
        Path(args.order).unlink(missing_ok=True)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    for path in (args.top_database, args.slice_database, args.top_chains, args.slice_chains):
        if not path or not Path(path).is_file():
            fail(f"{path or 'a file'} is missing")
    print(f"top      {args.top_database}")
    print(f"slice    {args.slice_database}")
    print(f"chains   {args.top_chains}, {args.slice_chains}")

    # ========================================================================
    # Netlists
    # ========================================================================

    top_netlist, top = netlist_of("iseq_top", args.top_database, work, args.threads, args.timeout)
    slice_netlist, part = netlist_of("iseq_slice", args.slice_database, work, args.threads, args.timeout)
    instances = sorted(name for name, (master, _) in top[1].items() if master == "iseq_slice")
    expected_instances = [f"u_slice{index}" for index in range(2 * GROUPS)]
    if instances != expected_instances:
        fail(f"the top holds slices {' '.join(instances) or 'none'}, not u_slice0 to u_slice7")
    ports, cells, drivers = flatten(top, part, instances)
    liberty = read_liberty({master for master, _ in cells.values()})
    latches = read_latches({master for master, _ in cells.values()})
    print(f"netlist  {len(cells)} cells with the slices opened")

    # ========================================================================
    # Chain order
    # ========================================================================

    # Chain k passes each group's top flops, then slices g and g+4.
    segments = read_top_chains(Path(args.top_chains))
    slice_chains = [flops for _, flops in read_chains(Path(args.slice_chains))]
    if len(slice_chains) != CHAINS:
        fail(f"{args.slice_chains} lists {len(slice_chains)} chains, not {CHAINS}")
    chains = []
    flop_group = {}
    for chain in range(CHAINS):
        order = []
        for group in range(GROUPS):
            if (chain, group) not in segments:
                fail(f"{args.top_chains} has no segment for chain {chain} in group {group}")
            part = list(segments[(chain, group)])
            for instance in (f"u_slice{group}", f"u_slice{group + GROUPS}"):
                part += [f"{instance}/{name}" for name in slice_chains[chain]]
            flop_group.update((name, group) for name in part)
            order += part
        chains.append(order)
    for chain, order in enumerate(chains):
        for name in order:
            master, pins = cells.get(name, (None, {}))
            if not (liberty.get(master) or {}).get("state") or not {"D", "SE", "SI", "QN"} <= set(pins):
                fail(f"chain {chain} names {name}, which is no scan flop of the netlist")
    lengths = [len(order) for order in chains]
    print(f"hand-off {' '.join(map(str, lengths))} flops")

    # Netlist walk from each scan_out back to its scan_in
    port_values = {"test_mode": 1}
    for name in ports:
        base, bit = split_port(name)
        if base in HELD_PORTS:
            port_values[name] = HELD_PORTS[base]
    constants = Evaluator(cells, drivers, liberty, port_values, {})

    # A chain that the walk does not confirm fails, and is still simulated
    # by its hand-off order with no inverter between flops.
    links = []
    walks = {}
    structure = [[] for _ in range(CHAINS)]
    for chain, order in enumerate(chains):
        links.append(([0] * len(order), 0))
        found, problem = trace_chain(chain, order, ports, cells, drivers, liberty, latches, constants)
        if problem:
            structure[chain].append(f"netlist walk: {problem}")
            continue
        walks[chain] = found
        walked = [entry[0] for entry in found[1:]]
        if walked != order:
            position = next((index for index, (a, b) in enumerate(zip(walked, order)) if a != b),
                            min(len(walked), len(order)))
            structure[chain].append(
                f"the netlist has {walked[position] if position < len(walked) else 'scan_out'} at position "
                f"{position}, where the hand-off has {order[position] if position < len(order) else 'scan_out'}")
            continue

        # found[i] carries what lies in front of position i, and found[-1]
        # what lies between the last flop and scan_out.
        inverted = [found[index][1] % 2 for index in range(len(order))]
        latched = [found[index][2] for index in range(len(order))]
        links[chain] = (inverted, found[-1][1] % 2)
        crossings = [index for index, count in enumerate(latched) if count]
        expected_crossings = []
        position = 0
        for group in range(GROUPS):
            if group:
                expected_crossings.append(position)
            position += len(segments[(chain, group)]) + 2 * len(slice_chains[chain])
        if found[-1][2] or crossings != expected_crossings or any(count > 1 for count in latched):
            structure[chain].append(f"lockup latches in front of positions {crossings}, "
                                    f"where the group crossings are {expected_crossings}")
    confirmed = sum(not problems for problems in structure)
    print(f"netlist  {confirmed} of {CHAINS} chains as handed off, with one lockup latch at each group crossing")
    print(f"         inverters between flops, per chain: "
          f"{' '.join(str(sum(inverted) + inverted_out) for inverted, inverted_out in links)}")

    # ========================================================================
    # Chain order file
    # ========================================================================

    if args.order:
        problems = [f"chain {chain} {problem}" for chain in range(CHAINS) for problem in structure[chain]]
        if not problems:
            plan_groups = []
            for chain in range(CHAINS):
                groups = []
                for group in range(GROUPS):
                    groups += [group] * (len(segments[(chain, group)]) + 2 * len(slice_chains[chain]))
                plan_groups.append(groups)
            problems = write_order(Path(args.order), args, chains, walks, links, plan_groups,
                                   cells, drivers, liberty, constants)
        if problems:
            print_problems(problems)
            failed = len({problem.split()[1] for problem in problems})
            print(f"FAIL {KEY} {failed} of {CHAINS} chains not written, first {problems[0]}")
            sys.exit(1)
        print(f"PASS {KEY} {CHAINS} of {CHAINS} chains, lengths {' '.join(map(str, lengths))}, "
              f"written to {args.order}, {time.time() - started:.0f} s")
        return

    # ========================================================================
    # Vectors
    # ========================================================================

    # Pattern A fills every chain and flushes through it, one capture
    # follows, and pattern B unloads the capture. scan_enable falls and
    # rises after the edge of shift_phase low, and rises first after a
    # shift_clk0 edge, so both parities of each rule are used.
    generator = random.Random(args.seed)
    longest = max(lengths)
    flush = 2 * longest + MARGIN
    vectors = [(0, 1, generator.getrandbits(CHAINS)) for _ in range(flush + 2)]
    vectors += [(1, 0, generator.getrandbits(CHAINS))]
    vectors += [(0, 0, generator.getrandbits(CHAINS)) for _ in range(12)]
    vectors += [(1, 1, generator.getrandbits(CHAINS))]
    vectors += [(0, 1, generator.getrandbits(CHAINS)) for _ in range(longest + MARGIN + 4)]
    (work / "vectors.hex").write_text("".join(f"{odd << 9 | enable << 8 | bits:03x}\n" for odd, enable, bits in vectors))
    shifts, captures = schedule(vectors)
    if len(captures) != 1:
        fail(f"the vectors give {len(captures)} capture edges")
    capture_edge = captures[0]

    held = {}
    for name, (direction, _) in ports.items():
        base, bit = split_port(name)
        if direction == "INPUT" and base not in TESTER:
            width = max(split_port(other)[1] for other in ports if split_port(other)[0] == base) + 1
            held.setdefault(base, HELD_PORTS[base] if base in HELD_PORTS else generator.getrandbits(width))
    for name in ports:
        base, bit = split_port(name)
        if base in held:
            port_values[name] = (held[base] >> bit) & 1

    # ========================================================================
    # Simulation
    # ========================================================================

    bench = work / "scan_flush_top_tb.sv"
    write_bench(bench, ports, held, len(vectors))
    models, _ = prepare_verilator_models(work / "models", {master for master, _ in cells.values()})
    compile_started = time.time()
    status, program = build_verilator([bench, top_netlist, slice_netlist] + models, "scan_flush_top_tb",
                                      work / "verilator", args.threads, args.timeout, work / "compile.log")
    if status != 0 or not program.is_file():
        fail(f"verilator {'ran past its time' if status is None else 'failed'} ({work / 'compile.log'})")
    simulation_started = time.time()
    log = work / "simulation.log"
    status = run([str(program), f"+vectors={work / 'vectors.hex'}",
                  "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], log, args.timeout)
    finished = time.time()
    output = log.read_text()
    if status is None:
        fail(f"the simulation ran past its time ({log})")
    if status != 0 or f"done {len(vectors)}" not in output:
        fail(f"the simulation did not finish ({log})")
    print(f"verilator compile {simulation_started - compile_started:.0f} s, "
          f"simulation {finished - simulation_started:.0f} s")

    samples = {int(edge): (phase, bits) for edge, phase, bits in re.findall(r"^edge (\d+) ([01]) ([01]{8})$", output, re.M)}
    idle = re.search(r"^idle ([01]) ([01]{8})$", output, re.M)
    entry = re.search(r"^entry (\d+)$", output, re.M)
    problems = []
    if not idle or idle.group(1) != "0" or idle.group(2) != "0" * CHAINS:
        problems.append(f"outside the test modes shift_phase and scan_out read {idle.group(1, 2) if idle else 'nothing'}")
    if not entry or int(entry.group(1)) > 16:
        problems.append(f"shift_phase rose {entry.group(1) if entry else 'never'} test_clk cycles after test_mode")
    if len(samples) != 2 * len(vectors):
        fail(f"the simulation gave {len(samples)} samples of {2 * len(vectors)}")
    wrong_phase = [edge for edge, (phase, _) in samples.items() if int(phase) != 1 - edge % 2]
    if wrong_phase:
        problems.append(f"shift_phase did not alternate, first at edge {wrong_phase[0]}")

    # ========================================================================
    # Expected values
    # ========================================================================

    # An SDFH takes the inverse of its scan input into a state that QN
    # drives, so with the inverters of each link every flop passes its
    # predecessor's output on true or inverted. Each chain is kept as the
    # values that entered it, with their origin, and read through the
    # polarity of each position.
    through = [chain_passes(order, links[chain][0], cells, liberty) for chain, order in enumerate(chains)]

    contents = [deque([(None, "power-up", None)] * length) for length in lengths]

    def output_of(chain, position):
        value = contents[chain][position][0]
        return None if value is None else value ^ through[chain][position]

    def shift(scan_in, edge):
        for chain in range(CHAINS):
            contents[chain].pop()
            contents[chain].appendleft(((scan_in >> chain) & 1, "pattern", edge))

    def scan_states(snapshot):
        """State of every chain flop for chain contents snapshot."""
        found = {}
        for chain, order in enumerate(chains):
            for position, name in enumerate(order):
                value = snapshot[chain][position][0]
                master = cells[name][0]
                state, inverse, _ = liberty[master]["state"]
                found[name] = None if value is None else \
                    int(evaluate(liberty[master]["outputs"]["QN"], {state: 1, inverse: 0}) == value ^ through[chain][position])
        return found

    def evaluator_for(snapshot, unscanned_states, enable):
        states = scan_states(snapshot)
        states.update(unscanned_states)
        evaluator = Evaluator(cells, drivers, liberty, dict(port_values, scan_enable=enable), states)
        for net in enable_nets:
            evaluator.values[net] = enable
        return evaluator

    # Registers outside the chains on a group clock, synchronizers and reset
    # synchronizers among them, take the last shift edges before the capture.
    # Their states follow from the chain contents before each of those edges.
    chain_flops = {name for order in chains for name in order}
    enable_nets = {cells[name][1]["SE"][1] for name in chain_flops}
    unscanned = {}
    for name, (master, pins) in cells.items():
        if name not in chain_flops and (liberty.get(master) or {}).get("state") and "CLK" in pins:
            group = clock_group(pins["CLK"][1], cells, drivers, liberty, constants)
            if group is not None:
                unscanned[name] = group
    print(f"netlist  {len(unscanned)} registers outside the chains on a group clock")

    # The groups shift one after another, group 0 first, a quarter of the
    # shift period apart. At its group's edge such a register therefore
    # sees the chain flops and the other such registers of the groups
    # before its own as they are after that shift, and those of its own
    # group and the later ones as they were before it.
    def settle(snapshots, final):
        settled = {}
        frames = list(snapshots) + [final]
        for before, after in zip(frames, frames[1:]):
            states_before = scan_states(before)
            states_after = scan_states(after)
            updated = {}
            for group in range(GROUPS):
                states = {name: (states_after if flop_group[name] < group else states_before)[name]
                          for name in chain_flops}
                states.update((name, updated[name] if unscanned[name] < group else settled.get(name))
                              for name in unscanned)
                evaluator = Evaluator(cells, drivers, liberty, dict(port_values, scan_enable=1), states)
                for net in enable_nets:
                    evaluator.values[net] = 1
                for name in unscanned:
                    if unscanned[name] != group:
                        continue
                    master, pins = cells[name]
                    state, _, next_state = liberty[master]["state"]
                    updated[name] = evaluate(next_state, evaluator.inputs(pins))
            settled = updated
        return settled

    # Capture takes D at every flop, with the group scan enables low
    # whatever the sequencer's own state. Verilator has two states, so no
    # unknown can show. A captured bit whose D cone reaches SRAM read data
    # or a register of the test clock is not predicted and only counted,
    # and a four-state simulator would show it unknown, because no macro
    # is read in the test modes.
    snapshots = deque(maxlen=SETTLE_EDGES)

    def capture():
        evaluator = evaluator_for(contents, settle(snapshots, contents), 0)
        for chain, order in enumerate(chains):
            captured = []
            for position, name in enumerate(order):
                master, pins = cells[name]
                state, inverse, next_state = liberty[master]["state"]
                new_state = evaluate(next_state, {"SE": 0, "D": evaluator.net(pins["D"][1])})
                value = None
                if new_state is not None:
                    output = evaluate(liberty[master]["outputs"]["QN"], {state: new_state, inverse: 1 - new_state})
                    value = output ^ through[chain][position]
                captured.append((value, "capture", name))
            contents[chain] = deque(captured)

    shift_set = set(shifts)
    current_scan_in = 0
    scan_in_at = {}
    pending = None
    compared = {"pattern": [set() for _ in range(CHAINS)], "capture": [set() for _ in range(CHAINS)]}
    unpredicted = [set() for _ in range(CHAINS)]
    mismatches = [[] for _ in range(CHAINS)]
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    for edge in range(2 * len(vectors)):
        scan_in_at[edge] = current_scan_in

        # A shift shows at scan_out one test_clk cycle after its edge, once
        # group 3 has shifted, and the capture at once.
        if pending is not None:
            if pending < capture_edge:
                snapshots.append([list(content) for content in contents])
            shift(scan_in_at[pending], pending)
        pending = edge if edge in shift_set else None
        if edge == capture_edge:
            capture()

        observed = samples[edge][1]
        for chain in range(CHAINS):
            got = observed[CHAINS - 1 - chain]
            value = output_of(chain, lengths[chain] - 1)
            expected = None if value is None else value ^ links[chain][1]
            _, kind, origin = contents[chain][-1]
            if edge - 1 in shift_set and edge - 1 < capture_edge:
                inputs[chain].append((scan_in_at[edge - 1] >> chain) & 1)
                outputs[chain].append(int(got) if got in "01" else 0)
            if kind == "capture" and expected is None:
                unpredicted[chain].add(origin)
            if expected is None:
                continue
            compared[kind][chain].add(origin)
            if got != str(expected):
                source = f"the pattern bit of edge {origin}" if kind == "pattern" else f"the capture of {origin}"
                mismatches[chain].append(f"edge {edge} scan_out[{chain}] {got}, expected {expected} from {source}")

        if edge % 2 == 0:
            current_scan_in = vectors[edge // 2][2]

    # ========================================================================
    # Report
    # ========================================================================

    failed = 0
    first, first_broken = None, False
    for chain, length in enumerate(lengths):
        chain_problems = structure[chain] + mismatches[chain]
        lag, polarity, wrong = lag_of(inputs[chain], outputs[chain])
        if lag != length or wrong:
            chain_problems.insert(0, f"scan_out follows scan_in after {lag} shifts with {wrong} bits wrong, "
                                     f"where the hand-off gives {length} flops")
        expected_polarity = through[chain][-1] ^ links[chain][1]
        if lag == length and not wrong and polarity != expected_polarity:
            chain_problems.insert(0, f"scan_out is {'inverted' if polarity else 'true'}, the netlist's "
                                     f"flops and inverters make it {'inverted' if expected_polarity else 'true'}")
        if len(compared["pattern"][chain]) < length:
            chain_problems.append(f"only {len(compared['pattern'][chain])} pattern bits were compared, "
                                  f"fewer than the chain's {length}")
        if not compared["capture"][chain]:
            chain_problems.append("no captured bit could be predicted")
        verdict = "FAIL" if chain_problems else "PASS"
        failed += bool(chain_problems)

        # A broken chain spoils the capture of the chains that it feeds, so
        # its own fault is named first.
        broken = lag != length or wrong or structure[chain]
        if chain_problems and (first is None or (broken and not first_broken)):
            first, first_broken = f"chain {chain} {chain_problems[0]}", broken
        print(f"{verdict} chain {chain}: {length} flops, seen at scan_out after {lag} shifts, "
              f"{'inverted' if polarity else 'true'}, {len(compared['pattern'][chain])} pattern bits, "
              f"{len(compared['capture'][chain])} captured bits compared, {len(unpredicted[chain])} not predicted, "
              f"{len(mismatches[chain])} bits wrong")
        print_problems(chain_problems)
    for problem in problems:
        print(f"     {problem}")

    elapsed = time.time() - started
    wrong = sum(len(found) for found in mismatches)
    if failed or problems:
        print(f"FAIL {KEY} {failed} of {CHAINS} chains failing, {wrong} bits wrong, "
              f"first {first or problems[0]}")
        sys.exit(1)
    print(f"PASS {KEY} {CHAINS} of {CHAINS} chains, lengths {' '.join(map(str, lengths))}, "
          f"{sum(map(len, compared['capture']))} captured bits compared, "
          f"{sum(map(len, unpredicted))} not predicted, "
          f"{elapsed:.0f} s")


if __name__ == "__main__":
    main()
