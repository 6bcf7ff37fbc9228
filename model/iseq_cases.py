#!/usr/bin/env python3
# ============================================================================
# iseq_cases.py : testbench case files from the reference model
# ============================================================================

import argparse
import filecmp
import math
import random
import sys
import tempfile
from itertools import product
from pathlib import Path

import iseq_model as model
from iseq_model import LITERAL, LONG, REPEAT, SHORT, Step

GENERATOR     = "model/iseq_cases.py"
EXPECT_WIDTH  = 272
TABLE_ENTRIES = 256
EXPECT_MAX    = 16384
LOAD_MAX      = 16384

CLASS_SETS = {}
for classes in product(range(4), repeat=model.SEGMENTS):
    CLASS_SETS.setdefault(model.step_length(classes), []).append(classes)


# ============================================================================
# Case set
# ============================================================================

class Case:
    """The load groups, streams and expected instructions of one bench run.

    The bench applies load group g and strobes stream s in the order that the
    run's builder below states, so the memories here match the slices' at
    each strobe.
    """

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.memories = [model.SliceMemories() for _ in range(model.SLICES)]
        self.groups = []
        self.streams = []
        self.expect = []

    # Records

    def header(self, slice_index, memory, address, count):
        ignored = self.random.getrandbits(64) if self.name == "loader" else 0
        return model.record_header(slice_index, memory, address, count, ignored)

    def record(self, slice_index, memory, address, data):
        return [self.header(slice_index, memory, address, len(data)), *data]

    def codebook_records(self, slice_index, short_range, long_range):
        words = []
        for segment in range(model.SEGMENTS):
            for first, count in ((0, short_range), (model.LONG_OFFSET, long_range)):
                data = [self.random.getrandbits(64) for _ in range(count)]
                words += self.record(slice_index, model.MEMORY_CODEBOOK0 + segment, first, data)
        return words

    def stream_records(self, slice_index, words, address=0):
        return self.record(slice_index, model.MEMORY_STREAM, address, words)

    def group(self, words):
        model.apply_load_words(self.memories, words)
        self.groups.append(words)
        return len(self.groups) - 1

    # Streams

    def stream(self, slice_index, steps, period=None):
        """A stream of the slice's memories as they stand, with its expected instructions."""
        issued = self.memories[slice_index].expected(steps)
        period = period or steps
        if any(issued[index] != issued[index % period] for index in range(steps)):
            raise ValueError(f"{self.name}: stream of slice {slice_index} does not repeat every {period} steps")
        base = len(self.expect)
        self.expect += issued[:period]
        self.streams.append((slice_index, base, period, steps))
        return len(self.streams) - 1

    # Steps

    def codeword(self, kind, short_range, long_range):
        if kind == SHORT:
            return self.random.randrange(short_range)
        if kind == LONG:
            return self.random.randrange(long_range)
        if kind == LITERAL:
            return self.random.getrandbits(64)
        return 0

    def step(self, classes, short_range, long_range):
        return Step(tuple(classes), tuple(self.codeword(kind, short_range, long_range) for kind in classes))

    def padding(self, step):
        spare = step.length - model.HEADER_BITS - sum(model.CODEWORD_BITS[kind] for kind in step.classes)
        return self.random.getrandbits(spare) if spare else 0

    def append(self, stream, step):
        stream.append(step, self.padding(step))

    def step_of_length(self, length, short_range, long_range):
        return self.step(self.random.choice(CLASS_SETS[length]), short_range, long_range)

    def mixed_step(self, weights, short_range, long_range):
        classes = self.random.choices((SHORT, LONG, LITERAL, REPEAT), weights, k=model.SEGMENTS)
        return self.step(classes, short_range, long_range)

    def with_repeat(self, step, short_range, long_range):
        """The step with at least one repeat segment, so that a strobe's clearing shows."""
        classes = list(step.classes)
        classes[self.random.randrange(model.SEGMENTS)] = REPEAT
        return self.step(classes, short_range, long_range)

    # Output

    def write(self, folder):
        if len(self.expect) > EXPECT_MAX or sum(map(len, self.groups)) > LOAD_MAX:
            raise ValueError(f"{self.name}: the case is larger than the bench's memories")
        if 1 + len(self.groups) + len(self.streams) > TABLE_ENTRIES:
            raise ValueError(f"{self.name}: too many groups and streams")
        loads, table = [], [(len(self.streams) << 32) | len(self.groups)]
        for words in self.groups:
            table.append((len(words) << 32) | len(loads))
            loads += words
        for slice_index, base, period, steps in self.streams:
            table.append((steps << 48) | (period << 32) | (slice_index << 24) | base)
        expect = [(length << 256) | instruction for instruction, length in self.expect]
        self.write_hex(folder, "load", loads, 16, "load stream words, records in group order")
        self.write_hex(folder, "expect", expect, EXPECT_WIDTH // 4, "expected {step length, instruction} of each stream")
        self.write_hex(folder, "table", table, 16, "{streams, groups}, then {count, start} per group, "
                                                 "then {steps, period, slice, base} per stream")

    def write_hex(self, folder, kind, values, digits, what):
        path = Path(folder) / f"{self.name}_{kind}.hex"
        lines = [f"// {path.name} : generated by {GENERATOR}, do not edit",
                 f"// {what}",
                 *(f"{value:0{digits}x}" for value in values)]
        path.write_text("\n".join(lines) + "\n")


# ============================================================================
# Runs
# ============================================================================

def workload():
    """Group 0 loads every slice; stream K runs on slice K.

    Each slice holds a 64-word block of four-index steps (short and long
    mixed), eight times over, so the stream wraps from word 511 to word 0.
    """
    case = Case("workload", 11)
    index_lengths = sorted({model.step_length(classes) for classes in product((SHORT, LONG), repeat=4)})
    reachable = exact_sums(index_lengths, 4096)
    block_bits = 4096
    words = []
    blocks = []
    for slice_index in range(model.SLICES):
        words += case.codebook_records(slice_index, 32, 32)
        stream = model.Stream()
        while stream.length < block_bits:
            left = block_bits - stream.length
            choices = [length for length in index_lengths if length <= left and reachable[left - length]]
            length = case.random.choice(choices)
            classes = case.random.choice([c for c in CLASS_SETS[length] if REPEAT not in c and LITERAL not in c])
            case.append(stream, case.step(classes, 32, 32))
        block = stream.words()
        words += case.stream_records(slice_index, block * (model.STREAM_WORDS // len(block)))
        blocks.append(len(stream.steps))
    case.group(words)
    for slice_index in range(model.SLICES):
        case.stream(slice_index, 1800, period=blocks[slice_index])
    return case


def lengths():
    """Group 0 loads every slice; stream K runs on slice K.

    Every step length runs in blocks of equal steps, started at each nibble
    offset that its own steps do not reach, so that every length meets all 16
    offsets of the 64-bit word.
    """
    case = Case("lengths", 12)
    blocks = []
    for length in model.step_lengths():
        stride = math.gcd(length, model.WORD_BITS)
        count = max(model.WORD_BITS // stride, 12)
        for start in range(0, stride, 4):
            blocks.append((length, start, count))
    case.random.shuffle(blocks)
    blocks.sort(key=lambda block: -block[0] * block[2])
    shares = [[] for _ in range(model.SLICES)]
    for block in blocks:
        min(shares, key=lambda share: sum(length * count for length, _, count in share)).append(block)
    words = []
    steps = []
    streams = []
    for slice_index, share in enumerate(shares):
        case.random.shuffle(share)
        words += case.codebook_records(slice_index, 16, 16)
        stream = model.Stream()
        for length, start, count in share:
            for filler in fillers((start - stream.length) % model.WORD_BITS):
                case.append(stream, case.step_of_length(filler, 16, 16))
            for _ in range(count):
                case.append(stream, case.step_of_length(length, 16, 16))
        words += case.stream_records(slice_index, stream.words())
        steps.append(len(stream.steps))
        streams.append(stream)
    case.group(words)
    for slice_index in range(model.SLICES):
        case.stream(slice_index, steps[slice_index])
    for length in model.step_lengths():
        offsets = {offset for stream in streams for offset, seen in step_offsets(stream) if seen == length}
        if len(offsets) != model.WORD_BITS // 4:
            raise ValueError(f"lengths: {length}-bit steps meet only {len(offsets)} nibble offsets")
    return case


def literals():
    """Group 0 loads every slice; stream K runs on slice K.

    Slices 0 to 3 mix half literals with the other classes, and slices 4 to 7
    are three quarters literals. Slice 0 opens with steps of 28 and 32 bits,
    which leave the pointer at bit 60, and then four literals.
    """
    case = Case("literals", 13)
    words = []
    steps = []
    for slice_index in range(model.SLICES):
        weights = (0.175, 0.175, 0.5, 0.15) if slice_index < 4 else (0.075, 0.075, 0.75, 0.1)
        words += case.codebook_records(slice_index, 16, 16)
        stream = model.Stream()
        if slice_index == 0:
            case.append(stream, case.step((SHORT, SHORT, LONG, REPEAT), 16, 16))
            case.append(stream, case.step((SHORT,) * 4, 16, 16))
            case.append(stream, case.step((LITERAL,) * 4, 16, 16))
        else:
            case.append(stream, case.with_repeat(case.mixed_step(weights, 16, 16), 16, 16))
        while stream.length < 200 * model.WORD_BITS:
            draw = case.random.random()
            if draw < 0.05:
                step = case.step((LITERAL,) * 4, 16, 16)
            elif draw < 0.08:
                step = case.step((REPEAT,) * 4, 16, 16)
            else:
                step = case.mixed_step(weights, 16, 16)
            case.append(stream, step)
        words += case.stream_records(slice_index, stream.words())
        steps.append(len(stream.steps))
    case.group(words)
    for slice_index in range(model.SLICES):
        case.stream(slice_index, steps[slice_index])
    return case


def positions():
    """Group 0 loads every slice; stream K runs on slice K. Group 1 then
    reloads every stream, and stream 8 + K runs on slice K.

    The buffer decodes a step at any of its nibble positions, 80 at 320 bits
    and 96 at 384. Each stream is exactly 512 words of steps. In group 0 they
    are chosen so that every class in every segment, and every count of 64-bit
    words spanned, starts at every position. A stream of 512 words lands 8192
    nibbles further on at each wrap, so five laps cover both depths. In group
    1 they are chosen so that a step of every pointer advance starts at every
    position within three laps.
    """
    case = Case("positions", 18)
    words = []
    period = []
    for slice_index in range(model.SLICES):
        words += case.codebook_records(slice_index, 16, 16)
        stream = model.Stream()
        for classes in covering_classes(case.random, (80, 96), laps=5):
            case.append(stream, case.step(classes, 16, 16))
        words += case.stream_records(slice_index, stream.words())
        period.append(len(stream.steps))
    case.group(words)
    for slice_index in range(model.SLICES):
        case.stream(slice_index, 5 * period[slice_index], period=period[slice_index])

    words = []
    period = []
    for slice_index in range(model.SLICES):
        stream = model.Stream()
        for classes in covering_moves(case.random, (80, 96), laps=3):
            case.append(stream, case.step(classes, 16, 16))
        words += case.stream_records(slice_index, stream.words())
        period.append(len(stream.steps))
    case.group(words)
    for slice_index in range(model.SLICES):
        case.stream(slice_index, 3 * period[slice_index], period=period[slice_index])
    return case


def strobes():
    """Group 0 loads every slice; stream K runs on slice K, and every first step holds a repeat."""
    case = Case("strobes", 14)
    words = []
    for slice_index in range(model.SLICES):
        words += case.codebook_records(slice_index, 16, 16)
        stream = model.Stream()
        weights = (0.25, 0.25, 0.3, 0.2)
        case.append(stream, case.with_repeat(case.mixed_step(weights, 16, 16), 16, 16))
        while len(stream.steps) < 120:
            case.append(stream, case.mixed_step(weights, 16, 16))
        words += case.stream_records(slice_index, stream.words())
    case.group(words)
    for slice_index in range(model.SLICES):
        case.stream(slice_index, 120)
    return case


def loader():
    """Load groups and streams in the bench's order.

    Group 0 loads slices 0 to 3, with a record of count 0, records for memories
    5 to 7 that would overwrite slice 2, a stream record of slice 3 that wraps
    from word 511 to word 0 and a codebook record that wraps from entry 255 to
    entry 0. Streams 0 to 3 then run on slices 0 to 3. Group 1 reloads slice 0
    (stream 4), group 2 rewrites stream word 2 of slice 1 alone (stream 5), and
    group 3 reloads slice 2 (stream 6).
    """
    case = Case("loader", 15)
    weights = (0.3, 0.3, 0.25, 0.15)

    def new_stream(steps, special=()):
        stream = model.Stream()
        for classes, codewords in special:
            stream.append(Step(classes, codewords))
        while len(stream.steps) < steps:
            case.append(stream, case.mixed_step(weights, 16, 16))
        return stream

    words = []
    streams = []
    for slice_index in range(4):
        words += case.codebook_records(slice_index, 16, 16)
        special = ()
        if slice_index == 1:
            special = [((LITERAL, LITERAL, LITERAL, LITERAL), tuple(case.random.getrandbits(64) for _ in range(4)))] * 2
        if slice_index == 3:
            special = [((SHORT, LONG, SHORT, SHORT), (1, 190, 2, 3)),
                       ((LONG, SHORT, LONG, LONG), (5, 0, 6, 7)),
                       ((SHORT, LONG, SHORT, SHORT), (4, 191, 5, 6)),
                       ((SHORT, SHORT, SHORT, SHORT), (7, 1, 8, 9))]
        streams.append(new_stream(40, special))
    words += case.stream_records(0, streams[0].words())
    words += case.record(3, 2, 5, [])
    words += case.stream_records(1, streams[1].words())
    for memory in model.MEMORY_NONE:
        words += case.record(2, memory, 0, [case.random.getrandbits(64) for _ in range(6)])
    words += case.stream_records(2, streams[2].words())
    block = streams[3].words()
    words += case.record(3, model.MEMORY_STREAM, 508, [case.random.getrandbits(64) for _ in range(4)] + block[:4])
    words += case.record(3, model.MEMORY_STREAM, 4, block[4:])
    words += case.record(3, 1, 0x100 | 254, [case.random.getrandbits(64) for _ in range(4)])
    case.group(words)
    for slice_index in range(4):
        case.stream(slice_index, 40)

    reload = new_stream(48)
    case.group(case.stream_records(0, reload.words()))
    case.stream(0, 48)

    literal_bits = literal_mask(streams[1])
    word = case.memories[1].stream[2] ^ (case.random.getrandbits(64) & (literal_bits >> 128) & model.WORD_MASK)
    case.group(case.stream_records(1, [word], address=2))
    case.stream(1, 40)

    other = new_stream(36)
    case.group(case.codebook_records(2, 16, 16) + case.stream_records(2, other.words()))
    case.stream(2, 36)
    return case


def resets():
    """Group 0 loads every slice, streams 0 to 7 run on slices 0 to 7; group 1
    reloads slice 5, which then runs stream 8.

    Slices 0 and 1 run 300 short steps, so they are still streaming when the
    resets arrive.
    """
    case = Case("resets", 16)
    words = []
    steps = []
    for slice_index in range(model.SLICES):
        words += case.codebook_records(slice_index, 16, 16)
        stream = model.Stream()
        count = 300 if slice_index < 2 else 40
        weights = (0.5, 0.5, 0.0, 0.0) if slice_index < 2 else (0.3, 0.3, 0.25, 0.15)
        while len(stream.steps) < count:
            case.append(stream, case.mixed_step(weights, 16, 16))
        words += case.stream_records(slice_index, stream.words())
        steps.append(count)
    case.group(words)
    for slice_index in range(model.SLICES):
        case.stream(slice_index, steps[slice_index])
    stream = model.Stream()
    while len(stream.steps) < 60:
        case.append(stream, case.mixed_step((0.3, 0.3, 0.25, 0.15), 16, 16))
    case.group(case.stream_records(5, stream.words()))
    case.stream(5, 60)
    return case


def mbist():
    """Group 0 loads every slice after memory BIST; stream K runs on slice K."""
    case = Case("mbist", 17)
    words = []
    for slice_index in range(model.SLICES):
        words += case.codebook_records(slice_index, 8, 8)
        stream = model.Stream()
        while len(stream.steps) < 12:
            case.append(stream, case.mixed_step((0.3, 0.3, 0.25, 0.15), 8, 8))
        words += case.stream_records(slice_index, stream.words())
    case.group(words)
    for slice_index in range(model.SLICES):
        case.stream(slice_index, 12)
    return case


def capture():
    """Group 0 loads every slice; stream K runs on slice K.

    Each stream opens with five steps of one literal and three repeats, 72
    bits each, so that at least four lie wholly in the head register at either
    buffer depth. The instructions that a strobe issues from the head then
    differ from one another without any SRAM read.
    """
    case = Case("capture", 19)
    words = []
    for slice_index in range(model.SLICES):
        words += case.codebook_records(slice_index, 16, 16)
        stream = model.Stream()
        for index in range(5):
            classes = [REPEAT] * model.SEGMENTS
            classes[index % model.SEGMENTS] = LITERAL
            case.append(stream, case.step(classes, 16, 16))
        while len(stream.steps) < 40:
            case.append(stream, case.mixed_step((0.3, 0.3, 0.25, 0.15), 16, 16))
        words += case.stream_records(slice_index, stream.words())
    case.group(words)
    for slice_index in range(model.SLICES):
        case.stream(slice_index, 40)
    return case


# ============================================================================
# Helpers
# ============================================================================

def exact_sums(lengths, total):
    """reachable[n] is true when steps of these lengths can fill exactly n bits."""
    reachable = [False] * (total + 1)
    reachable[0] = True
    for bits in range(1, total + 1):
        reachable[bits] = any(length <= bits and reachable[bits - length] for length in lengths)
    return reachable


def fillers(distance):
    """Step lengths that move the pointer by distance modulo 64, fewest first."""
    lengths = model.step_lengths()
    for count in range(3):
        for choice in product(lengths, repeat=count):
            if sum(choice) % model.WORD_BITS == distance:
                return list(choice)
    raise ValueError(f"no filler reaches offset {distance}")


def covering_classes(generator, positions, laps):
    """Class sets of steps that fill exactly one stream memory and, over the
    laps, start every class in every segment and every span of words at every
    buffer position. The first step holds no repeat, so every lap issues the
    same instructions.
    """
    lengths = model.step_lengths()
    headers = [model.classes_of(header) for header in range(1 << model.HEADER_BITS)]
    lap = model.STREAM_BITS // 4
    reachable = exact_sums(lengths, model.STREAM_BITS)

    def spans(position, length):
        return ((4 * position) % model.WORD_BITS + length + model.WORD_BITS - 1) // model.WORD_BITS

    def places(nibble):
        return {(depth, (nibble + lap * turn) % depth) for depth in positions for turn in range(laps)}

    def targets(nibble, classes, length):
        found = set()
        for depth, place in places(nibble):
            found |= {(depth, place, segment, kind) for segment, kind in enumerate(classes)}
            found.add((depth, place, "span", spans(place, length)))
        return found

    missing = set()
    for depth in positions:
        for place in range(depth):
            missing |= {(depth, place, segment, kind) for segment in range(model.SEGMENTS) for kind in range(4)}
            missing |= {(depth, place, "span", spans(place, length)) for length in lengths}
    open_at = {(depth, place): 0 for depth in positions for place in range(depth)}
    for target in missing:
        open_at[target[:2]] += 1

    chosen = []
    bits = 0
    while bits < model.STREAM_BITS:
        best = None
        for classes in headers:
            length = model.step_length(classes)
            if bits + length > model.STREAM_BITS or not reachable[model.STREAM_BITS - bits - length]:
                continue
            if not chosen and REPEAT in classes:
                continue
            if missing:
                gain = len(targets(bits // 4, classes, length) & missing)
                ahead = sum(open_at[place] for place in places((bits + length) // 4))
                score = gain + 0.02 * ahead - length / 400
            else:
                score = length
            score += generator.random() * 1e-3
            if best is None or score > best[0]:
                best = (score, classes, length)
        _, classes, length = best
        for target in targets(bits // 4, classes, length) & missing:
            missing.discard(target)
            open_at[target[:2]] -= 1
        chosen.append(classes)
        bits += length
    if missing:
        raise ValueError(f"positions: {len(missing)} targets are never met")
    return chosen


def move_kind(classes):
    """The pointer's advance on a step's first portion: the step length, or a
    whole portion for two or more literals."""
    if sum(kind == LITERAL for kind in classes) >= 2:
        return "portion"
    return model.step_length(classes)


def covering_moves(generator, positions, laps):
    """Class sets of steps that fill exactly one stream memory and, over the
    laps, start a step of every pointer advance at every buffer position. The
    first step holds no repeat, so every lap issues the same instructions.
    """
    lengths = model.step_lengths()
    lap = model.STREAM_BITS // 4
    reachable = exact_sums(lengths, model.STREAM_BITS)
    kinds = {}
    for header in range(1 << model.HEADER_BITS):
        classes = model.classes_of(header)
        kinds.setdefault(move_kind(classes), []).append(classes)

    # Every step of two or more literals advances alike, so the shortest serve.
    shortest = min(model.step_length(classes) for classes in kinds["portion"])
    kinds["portion"] = [classes for classes in kinds["portion"] if model.step_length(classes) == shortest]

    def places(nibble):
        return {(depth, (nibble + lap * turn) % depth) for depth in positions for turn in range(laps)}

    missing = {(depth, place, kind) for depth in positions for place in range(depth) for kind in kinds}
    open_at = {(depth, place): len(kinds) for depth in positions for place in range(depth)}
    chosen = []
    bits = 0
    while bits < model.STREAM_BITS:
        best = None
        for kind, options in kinds.items():
            allowed = [option for option in options if chosen or REPEAT not in option]
            if not allowed:
                continue
            classes = generator.choice(allowed)
            length = model.step_length(classes)
            if bits + length > model.STREAM_BITS or not reachable[model.STREAM_BITS - bits - length]:
                continue
            gain = len({place + (kind,) for place in places(bits // 4)} & missing)
            ahead = sum(open_at[place] for place in places((bits + length) // 4))
            score = gain + 0.15 * ahead - length / 160 + generator.random() * 1e-3
            if best is None or score > best[0]:
                best = (score, classes, kind)
        _, classes, kind = best
        for target in {place + (kind,) for place in places(bits // 4)} & missing:
            missing.discard(target)
            open_at[target[:2]] -= 1
        chosen.append(classes)
        bits += model.step_length(classes)
    if missing:
        raise ValueError(f"positions: {len(missing)} pointer advances are never met")
    return chosen


def step_offsets(stream):
    """(bit offset in its 64-bit word, length) of each step."""
    position = 0
    for step in stream.steps:
        yield position % model.WORD_BITS, step.length
        position += step.length


def literal_mask(stream):
    """Stream bits that lie inside literal codewords."""
    mask = 0
    position = 0
    for step in stream.steps:
        cursor = position + model.HEADER_BITS
        for kind in step.classes:
            if kind == LITERAL:
                mask |= model.WORD_MASK << cursor
            cursor += model.CODEWORD_BITS[kind]
        position += step.length
    return mask


RUNS = (workload, lengths, literals, positions, strobes, loader, resets, mbist, capture)


def main():
    parser = argparse.ArgumentParser(description="write the testbench case files")
    parser.add_argument("--out", default="tests/cases", help="folder for the case files")
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead")
    arguments = parser.parse_args()
    if not arguments.check:
        for build in RUNS:
            build().write(arguments.out)
        return 0
    with tempfile.TemporaryDirectory() as folder:
        for build in RUNS:
            build().write(folder)
        stale = [path.name for path in sorted(Path(folder).iterdir())
                 if not (Path(arguments.out) / path.name).is_file()
                 or not filecmp.cmp(path, Path(arguments.out) / path.name, shallow=False)]
    for name in stale:
        print(f"stale: {arguments.out}/{name}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
