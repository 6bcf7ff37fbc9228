#!/usr/bin/env python3
# ============================================================================
# check_scan_flush.py : scan shift and capture through every slice chain
# ============================================================================

# Run as: scripts/check_scan_flush.py --database FILE --chains FILE --work FOLDER

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from pathlib import Path

PROJECT   = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM  = FLOW_HOME / "platforms" / "asap7"
KEY       = "scan_flush"

# ============================================================================
# Cell models
# ============================================================================

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
FLAVOURS   = ["L", "SL"]


def prepare_cell_models(folder):
    """Run-time copies of the kit's models for Icarus, in folder."""
    folder.mkdir(parents=True, exist_ok=True)
    text = "".join((PLATFORM / "verilog" / "stdcell" / name).read_text() + "\n" for name in KIT_MODELS)

    # Each kit file repeats the same primitives.
    primitives = {}
    for match in re.finditer(r"primitive\s+(\w+).*?endprimitive\n", text, re.S):
        primitives.setdefault(match.group(1), match.group(0))
    modules = re.sub(r"primitive\b.*?endprimitive\n", "", text, flags=re.S)

    # Icarus rejects some edge-sensitive paths, and every delay is zero
    # anyway. Without the timing checks nothing drives the delayed copies of
    # the pins, so each is tied to its pin.
    modules = re.sub(r"specify\b.*?endspecify", "", modules, flags=re.S)
    modules = re.sub(r"reg notifier;\n\twire ((?:delayed_\w+(?:, )?)+);",
                     lambda match: match.group(0) + "".join(
                         f"\n\tassign {name} = {name[len('delayed_'):]};"
                         for name in match.group(1).split(", ")), modules)

    # With zero delays a flop behind a deeper clock branch would sample its
    # neighbour's new value, so flop and latch outputs get 20 ps.
    modules = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.02) (\1, \2);", modules)

    # Taps, fill and decaps as empty modules
    physical = (PLATFORM / "verilog" / "stdcell" / "empty.v").read_text()

    cells = ["`timescale 1ns/10ps\n"] + list(primitives.values())
    for flavour in FLAVOURS:
        cells.append(modules.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        cells.append(physical.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    (folder / "cells.v").write_text("".join(cells))

    # The SRAM model's path delay does not parse in Icarus.
    sram = (PLATFORM / "verilog" / "fakeram_256x64.v").read_text()
    (folder / "fakeram_256x64.v").write_text(
        "`timescale 1ns/10ps\n" + re.sub(r"specify\b.*?endspecify", "", sram, flags=re.S))
    return [folder / "cells.v", folder / "fakeram_256x64.v"]

# ============================================================================
# Liberty functions
# ============================================================================

TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(\S))")


def parse_function(text):
    """Boolean expression of Liberty as a tree of tuples."""
    tokens = []
    for name, constant, symbol in TOKEN.findall(text):
        tokens.append(("name", name) if name else ("const", int(constant)) if constant else ("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [exclusive()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive():
        term = conjunction()
        while peek() == ("op", "^"):
            take()
            term = ("xor", term, conjunction())
        return term

    def conjunction():
        terms = [unary()]
        while peek() in (("op", "*"), ("op", "&")):
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def unary():
        kind, value = take()
        if (kind, value) == ("op", "!"):
            return ("not", unary())
        if (kind, value) == ("op", "("):
            term = disjunction()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function {text!r}")
            return term
        if kind in ("name", "const"):
            return (kind, value)
        raise ValueError(f"cannot read function {text!r}")

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return tree


def evaluate(tree, values):
    """Three-valued evaluation, None for unknown, operator by operator."""
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "name":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    if kind == "xor":
        left, right = evaluate(tree[1], values), evaluate(tree[2], values)
        return None if left is None or right is None else left ^ right
    results = [evaluate(term, values) for term in tree[1]]
    dominant = 0 if kind == "and" else 1
    if dominant in results:
        return dominant
    return None if None in results else 1 - dominant


def read_liberty(masters):
    """Output functions and state of each named master."""
    found = {}
    files = sorted((PLATFORM / "lib" / "NLDM").glob("asap7sc7p5t_*_*LVT_SS_nldm_*.lib*"))
    for path in files:
        if not re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_S?LVT_", path.name):
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^  cell \((\S+)\) \{", text, re.M)]
        for index, (start, name) in enumerate(starts):
            if name not in masters or name in found:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            cell = {"outputs": {}, "state": None, "sequential": False}
            for pin in re.finditer(r"^    pin \((\w+)\) \{(.*?)^    \}", body, re.M | re.S):
                direction = re.search(r"direction : (\w+);", pin.group(2))
                function = re.search(r'function : "(.*?)";', pin.group(2))
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = parse_function(function.group(1)) if function else None
            flop = re.search(r'^    ff \((\w+),(\w+)\) \{.*?next_state : "(.*?)";', body, re.M | re.S)
            if flop:
                cell["state"] = (flop.group(1), flop.group(2), parse_function(flop.group(3)))
            cell["sequential"] = bool(flop) or bool(re.search(r"^    (latch|statetable) ", body, re.M))
            found[name] = cell
    return found

# ============================================================================
# Netlist
# ============================================================================


def read_connections(path):
    ports = {}
    cells = {}
    drivers = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port":
            _, name, direction, net = fields
            ports[name] = (direction, net)
            if direction == "INPUT":
                drivers[net] = ("port", name, None)
        elif fields[0] == "cell":
            name, master = fields[1], fields[2]
            pins = {}
            for index in range(3, len(fields), 3):
                pin, direction, net = fields[index:index + 3]
                pins[pin] = (direction, net)
                if direction == "OUTPUT":
                    drivers[net] = ("cell", name, pin)
            cells[name] = (master, pins)
    return ports, cells, drivers


def read_chains(path):
    """Flop names of each chain from scan_in to scan_out, and its ports."""
    chains = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "chain":
            continue
        if fields[0].isdigit():
            chains.append((fields[2:4], []))
        elif chains:
            chains[-1][1].append(fields[0])
    return chains


class Evaluator:
    """Net values of the netlist from port values and flop states."""

    def __init__(self, cells, drivers, liberty, port_values, states):
        self.cells       = cells
        self.drivers     = drivers
        self.liberty     = liberty
        self.port_values = port_values
        self.states      = states
        self.values      = {}

    def net(self, net):
        if net in self.values:
            return self.values[net]
        value = None
        driver = self.drivers.get(net)
        if driver and driver[0] == "port":
            value = self.port_values.get(driver[1])
        elif driver:
            _, name, pin = driver
            master, pins = self.cells[name]
            cell = self.liberty.get(master)
            function = cell["outputs"].get(pin) if cell else None
            if function is not None and cell["state"] and name in self.states:
                state, inverse, _ = cell["state"]
                current = self.states[name]
                value = evaluate(function, {state: current, inverse: None if current is None else 1 - current})
            elif function is not None and not cell["sequential"]:
                inputs = {input_pin: self.net(input_net) for input_pin, (direction, input_net) in pins.items()
                          if direction == "INPUT"}
                value = evaluate(function, inputs)
        self.values[net] = value
        return value

# ============================================================================
# Check
# ============================================================================


def run(command, log, **kwargs):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, **kwargs).returncode


def fail(design, reason):
    print(f"error: {reason}")
    print(f"FAIL {KEY} {design} not run")
    sys.exit(1)


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="iseq_slice")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    design = args.design
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    for path in (args.database, args.chains):
        if not path or not Path(path).is_file():
            fail(design, f"{path or 'no file'} is missing")
    print(f"database {args.database}")
    print(f"chains   {args.chains}")

    # Netlist and connections
    environment = dict(os.environ, DATABASE=str(Path(args.database).resolve()), OUTPUT_DIR=str(work.resolve()))
    status = run(["openroad", "-threads", str(args.threads), "-no_splash", "-exit",
                  str(PROJECT / "scripts" / "check_scan_flush.tcl")], work / "netlist.log", env=environment)
    if status != 0 or not (work / "connections.tsv").is_file():
        fail(design, f"openroad could not write the netlist ({work / 'netlist.log'})")
    ports, cells, drivers = read_connections(work / "connections.tsv")
    liberty = read_liberty({master for master, _ in cells.values()})

    # Chain order against the netlist
    listed = read_chains(Path(args.chains))
    if not listed:
        fail(design, f"{args.chains} lists no chain")
    chains = []
    for index, (chain_ports, chain) in enumerate(listed):
        if chain_ports != [f"scan_in[{index}]", f"scan_out[{index}]"]:
            fail(design, f"chain {index} runs from {' to '.join(chain_ports)}")
        for name in chain:
            master = cells.get(name, (None,))[0]
            if master is None or not (liberty.get(master) or {}).get("state"):
                fail(design, f"chain {index} names {name}, which is no scan flop of the netlist")
        chains.append(chain)
    lengths = [len(chain) for chain in chains]
    longest = max(lengths)
    print(f"chains   {len(chains)}, lengths {' '.join(map(str, lengths))}")

    # Vectors: load, one capture, unload while loading a second pattern,
    # then flush that pattern out.
    generator = random.Random(args.seed)
    vectors = []
    for phase, count in (("load", longest), ("capture", 1), ("unload", longest), ("flush", longest)):
        for _ in range(count):
            vectors.append((phase, int(phase != "capture"), generator.getrandbits(len(chains))))
    (work / "vectors.hex").write_text("".join(f"{enable << 8 | bits:03x}\n" for _, enable, bits in vectors))

    held = {}
    widths = {}
    for name, (direction, _) in ports.items():
        match = re.match(r"^([^\[]+)(?:\[(\d+)\])?$", name)
        base, bit = match.group(1), int(match.group(2) or 0)
        if direction == "INPUT" and base not in ("clk", "test_mode", "scan_enable", "scan_in"):
            widths[base] = max(widths.get(base, 0), bit + 1)
    for base, width in sorted(widths.items()):
        held[base] = generator.getrandbits(width)

    # Simulation
    models = prepare_cell_models(work / "models")
    simulation = work / "scan_flush.vvp"
    status = run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_flush_tb",
                  str(PROJECT / "tests" / "scan_flush_tb.sv"), str(work / "netlist.v")] + [str(model) for model in models],
                 work / "compile.log")
    if status != 0:
        fail(design, f"iverilog failed ({work / 'compile.log'})")
    plusargs = [f"+vectors={work / 'vectors.hex'}", f"+cycles={len(vectors)}"]
    plusargs += [f"+{base}={value:x}" for base, value in held.items()]
    status = run(["vvp", "-n", str(simulation)] + plusargs, work / "simulation.log")
    output = (work / "simulation.log").read_text()
    samples = dict(re.findall(r"^sample (\d+) ([01xz]+)$", output, re.M))
    if status != 0 or f"done {len(vectors)}" not in output:
        fail(design, f"the simulation did not finish ({work / 'simulation.log'})")

    echoed = {name: value for name, value in re.findall(r"^input (\w+) (\S+)$", output, re.M)}
    for base, value in held.items():
        if base not in echoed or "x" in echoed[base].lower() or int(echoed[base], 16) != value:
            fail(design, f"the bench did not hold {base} at {value:x}")

    # Expected values: each chain entry is (value, origin) in chain order.
    port_values = {"test_mode": 1}
    for name, (direction, _) in ports.items():
        match = re.match(r"^([^\[]+)(?:\[(\d+)\])?$", name)
        if match.group(1) in held:
            port_values[name] = (held[match.group(1)] >> int(match.group(2) or 0)) & 1

    states = [[(None, "power-up")] * length for length in lengths]
    checked_pattern = [0] * len(chains)
    checked_capture = [0] * len(chains)
    predicted = [0] * len(chains)
    mismatches = [[] for _ in chains]

    for cycle, (phase, enable, bits) in enumerate(vectors):
        sample = samples.get(str(cycle), "x" * len(chains))
        for index in range(len(chains)):
            expected, origin = states[index][-1]
            got = sample[len(chains) - 1 - index]
            if expected is None:
                continue
            if origin.startswith("capture"):
                checked_capture[index] += 1
            else:
                checked_pattern[index] += 1
            if got != str(expected):
                mismatches[index].append(f"cycle {cycle} ({phase}): scan_out[{index}] {got}, "
                                         f"expected {expected} from {origin}")

        if enable:
            for index, chain in enumerate(chains):
                shifted = [(bits >> index) & 1] + [value for value, _ in states[index][:-1]]
                origins = [f"scan_in[{index}] at cycle {cycle}"] + [origin for _, origin in states[index][:-1]]
                states[index] = [(evaluate(liberty[cells[name][0]]["state"][2], {"SE": 1, "SI": value}), origin)
                                 for name, value, origin in zip(chain, shifted, origins)]
            continue

        # Capture takes D at every flop, whatever the netlist's scan enable.
        flop_states = {name: states[index][position][0]
                       for index, chain in enumerate(chains) for position, name in enumerate(chain)}
        values = dict(port_values, scan_enable=0)
        values.update({f"scan_in[{index}]": (bits >> index) & 1 for index in range(len(chains))})
        evaluator = Evaluator(cells, drivers, liberty, values, flop_states)
        for index, chain in enumerate(chains):
            captured = []
            for name in chain:
                master, pins = cells[name]
                next_state = liberty[master]["state"][2]
                value = evaluate(next_state, {"SE": 0, "D": evaluator.net(pins["D"][1])})
                predicted[index] += value is not None
                captured.append((value, f"capture of {name}"))
            states[index] = captured

    # Report
    failed = 0
    for index, length in enumerate(lengths):
        problems = list(mismatches[index])
        if checked_pattern[index] < length:
            problems.append(f"only {checked_pattern[index]} shifted bits could be compared, fewer than the chain's {length}")
        if checked_capture[index] == 0:
            problems.append("no captured bit could be predicted")
        verdict = "FAIL" if problems else "PASS"
        failed += bool(problems)
        print(f"{verdict} chain {index}: {length} flops, {checked_pattern[index]} shifted bits, "
              f"capture predicted at {predicted[index]} flops, {checked_capture[index]} captured bits compared, "
              f"{len(mismatches[index])} wrong")
        for problem in problems[:10]:
            print(f"     {problem}")
        if len(problems) > 10:
            print(f"     ... {len(problems) - 10} more")

    wrong = sum(len(found) for found in mismatches)
    print(f"{'FAIL' if failed else 'PASS'} {KEY} {design} {failed} of {len(chains)} chains failing, {wrong} bits wrong")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
