#!/usr/bin/env python3
# ============================================================================
# iseq_model.py : reference model of the Soria-ISEQ stream format
# ============================================================================

import argparse
import random
import sys
from dataclasses import dataclass

# Stream format

SHORT   = 0
LONG    = 1
LITERAL = 2
REPEAT  = 3

CODEWORD_BITS = {SHORT: 6, LONG: 8, LITERAL: 64, REPEAT: 0}
CLASS_NAMES   = {SHORT: "short", LONG: "long", LITERAL: "literal", REPEAT: "repeat"}

HEADER_BITS    = 8
SEGMENTS       = 4
SEGMENT_BITS   = 64
SEGMENT_MASK   = (1 << SEGMENT_BITS) - 1
LONG_OFFSET    = 64
CODEBOOK_WORDS = 256
WORD_BITS      = 64
WORD_MASK      = (1 << WORD_BITS) - 1
STREAM_WORDS   = 512
STREAM_BITS    = STREAM_WORDS * WORD_BITS
ISSUE_BITS     = 128
SHORTEST_STEP  = 8
LONGEST_STEP   = 264

# Load stream

MEMORY_CODEBOOK0 = 0
MEMORY_STREAM    = 4
MEMORY_NONE      = (5, 6, 7)
SLICES           = 8
RECORD_MAX_WORDS = 512
HEADER_FIELDS    = 0x7 | (0x7 << 8) | (0x1FF << 16) | (0x3FF << 32)


@dataclass(frozen=True)
class Step:
    classes: tuple
    codewords: tuple

    def __post_init__(self):
        if len(self.classes) != SEGMENTS or len(self.codewords) != SEGMENTS:
            raise ValueError("a step has four segments")
        for kind, codeword in zip(self.classes, self.codewords):
            if kind not in CODEWORD_BITS:
                raise ValueError(f"class code {kind} is not 0 to 3")
            if not 0 <= codeword < (1 << CODEWORD_BITS[kind]):
                raise ValueError(f"codeword {codeword:#x} does not fit the {CLASS_NAMES[kind]} class")

    @property
    def header(self):
        return sum(kind << (2 * segment) for segment, kind in enumerate(self.classes))

    @property
    def length(self):
        return step_length(self.classes)


def step_length(classes):
    bits = HEADER_BITS + sum(CODEWORD_BITS[kind] for kind in classes)
    return (bits + 3) // 4 * 4


def allowance(length):
    return max(1, -(-length // ISSUE_BITS))


def step_lengths():
    """Every length that some combination of classes gives, shortest first."""
    lengths = set()
    for code in range(1 << (2 * SEGMENTS)):
        lengths.add(step_length(classes_of(code)))
    return sorted(lengths)


def classes_of(header):
    return tuple((header >> (2 * segment)) & 3 for segment in range(SEGMENTS))


# Encoding and decoding

def encode_step(step, padding=0):
    """The step as (value, length), bit 0 of value being its first stream bit."""
    value = step.header
    position = HEADER_BITS
    for kind, codeword in zip(step.classes, step.codewords):
        value |= codeword << position
        position += CODEWORD_BITS[kind]
    spare = step.length - position
    if not 0 <= padding < (1 << spare):
        raise ValueError(f"padding {padding:#x} does not fit {spare} bits")
    return value | (padding << position), step.length


def read_field(bits, position, width):
    """A field of the circular stream, least significant bit first."""
    value = 0
    for offset in range(width):
        value |= ((bits >> ((position + offset) % STREAM_BITS)) & 1) << offset
    return value


def decode_step(bits, position):
    """The step that starts at a stream bit, and its length."""
    header = read_field(bits, position, HEADER_BITS)
    classes = classes_of(header)
    codewords = []
    cursor = position + HEADER_BITS
    for kind in classes:
        codewords.append(read_field(bits, cursor, CODEWORD_BITS[kind]))
        cursor += CODEWORD_BITS[kind]
    step = Step(classes, tuple(codewords))
    return step, step.length


# Streams and memories

class Stream:
    """Steps packed from stream bit 0."""

    def __init__(self):
        self.bits = 0
        self.length = 0
        self.steps = []

    def append(self, step, padding=0):
        value, length = encode_step(step, padding)
        if self.length + length > STREAM_BITS:
            raise ValueError("the stream is longer than 32 kbit")
        self.bits |= value << self.length
        self.length += length
        self.steps.append(step)

    def words(self):
        count = -(-self.length // WORD_BITS)
        return [(self.bits >> (WORD_BITS * word)) & WORD_MASK for word in range(count)]


def bits_of_words(words):
    """The stream bits of a memory image; None (never loaded) reads as zero."""
    bits = 0
    for word, value in enumerate(words):
        if value is not None:
            bits |= value << (WORD_BITS * word)
    return bits


def interleave(words):
    """Even stream words go to SRAM A at w/2, odd ones to SRAM B."""
    return words[0::2], words[1::2]


def codebook_entry(kind, index):
    if kind == SHORT:
        return index
    if kind == LONG:
        return (index + LONG_OFFSET) % CODEBOOK_WORDS
    raise ValueError("only index classes read a codebook")


def segment_value(kind, codeword, codebook, previous):
    if kind in (SHORT, LONG):
        value = codebook[codebook_entry(kind, codeword)]
        if value is None:
            raise ValueError(f"codebook entry {codebook_entry(kind, codeword)} was never loaded")
        return value
    if kind == LITERAL:
        return codeword
    return previous


def instruction_of(step, codebooks, previous):
    """The 256-bit instruction of a step, given the previous instruction."""
    instruction = 0
    for segment in range(SEGMENTS):
        old = (previous >> (SEGMENT_BITS * segment)) & SEGMENT_MASK
        value = segment_value(step.classes[segment], step.codewords[segment], codebooks[segment], old)
        instruction |= value << (SEGMENT_BITS * segment)
    return instruction


def expected_stream(stream_words, codebooks, count):
    """The first count instructions after a strobe, as (instruction, step length) pairs.

    stream_words is the slice's 512-word stream memory, where None marks a word that was never loaded.
    """
    bits = bits_of_words(stream_words)
    position = 0
    previous = 0
    issued = []
    for _ in range(count):
        step, length = decode_step(bits, position)
        for word in range(position // WORD_BITS, (position + length - 1) // WORD_BITS + 1):
            if stream_words[word % STREAM_WORDS] is None:
                raise ValueError(f"step at stream bit {position} reads word {word % STREAM_WORDS}, never loaded")
        previous = instruction_of(step, codebooks, previous)
        issued.append((previous, length))
        position = (position + length) % STREAM_BITS
    return issued


# Issue rate

def issue_rate(lengths, cycles):
    """Cycles allowed over cycles taken, in percent, for the steps of one complete stream."""
    if len(lengths) != len(cycles) or not cycles:
        raise ValueError("one issue cycle for each step")
    allowed = 1 + sum(allowance(length) for length in lengths[1:])
    taken = cycles[-1] - cycles[0] + 1
    return 100.0 * allowed / taken


# Load records

def record_header(slice_index, memory, address, count, ignored=0):
    """A record's header word. ignored fills the bits that the loader ignores."""
    if not 0 <= slice_index < SLICES or not 0 <= memory < 8 or not 0 <= address < STREAM_WORDS:
        raise ValueError("slice, memory or address out of range")
    if not 0 <= count <= RECORD_MAX_WORDS:
        raise ValueError("a record holds 0 to 512 data words")
    header = slice_index | (memory << 8) | (address << 16) | (count << 32)
    return header | (ignored & ~HEADER_FIELDS & WORD_MASK)



class SliceMemories:
    """The stream memory and the four codebooks of one slice, as the loader leaves them."""

    def __init__(self):
        self.stream = [None] * STREAM_WORDS
        self.codebooks = [[None] * CODEBOOK_WORDS for _ in range(SEGMENTS)]

    def write(self, memory, address, data):
        if memory == MEMORY_STREAM:
            for offset, value in enumerate(data):
                self.stream[(address + offset) % STREAM_WORDS] = value
        elif memory < MEMORY_STREAM:
            for offset, value in enumerate(data):
                self.codebooks[memory][((address & 0xFF) + offset) % CODEBOOK_WORDS] = value

    def expected(self, count):
        return expected_stream(self.stream, self.codebooks, count)


def apply_load_words(memories, words):
    """Parse a load stream into records and apply them to the slices' memories."""
    cursor = 0
    while cursor < len(words):
        header = words[cursor]
        slice_index = header & 0x7
        memory = (header >> 8) & 0x7
        address = (header >> 16) & 0x1FF
        count = (header >> 32) & 0x3FF
        data = words[cursor + 1:cursor + 1 + count]
        if len(data) != count or count > RECORD_MAX_WORDS:
            raise ValueError(f"record at word {cursor} is cut short")
        memories[slice_index].write(memory, address, data)
        cursor += 1 + count


# Self-test

def self_test():
    failures = []

    def check(name, seen, expected):
        if seen != expected:
            failures.append(f"{name}: expected {expected!r}, seen {seen!r}")

    # Step lengths
    check("four repeats", step_length((REPEAT,) * 4), 8)
    check("four literals", step_length((LITERAL,) * 4), 264)
    check("four shorts", step_length((SHORT,) * 4), 32)
    check("four longs", step_length((LONG,) * 4), 40)
    check("short long literal repeat", step_length((SHORT, LONG, LITERAL, REPEAT)), 88)
    check("two shorts, long, repeat", step_length((SHORT, SHORT, LONG, REPEAT)), 28)
    check("lengths", step_lengths(), [8, 16, 20, 24, 28, 32, 36, 40, 72, 80, 84, 88, 92, 96,
                                      136, 144, 148, 152, 200, 208, 264])

    # Header bit order
    check("header 0xE4", classes_of(0xE4), (SHORT, LONG, LITERAL, REPEAT))
    check("header 0x55", classes_of(0x55), (LONG,) * 4)

    # Class offset
    check("long 0x00", codebook_entry(LONG, 0x00), 64)
    check("long 0xC0", codebook_entry(LONG, 0xC0), 0)
    check("long 0xFF", codebook_entry(LONG, 0xFF), 63)
    check("short 63", codebook_entry(SHORT, 63), 63)

    # Allowance
    check("allowance 8", allowance(8), 1)
    check("allowance 128", allowance(128), 1)
    check("allowance 136", allowance(136), 2)
    check("allowance 264", allowance(264), 3)

    # Two steps typed by hand, the second across a word boundary
    stream = Stream()
    stream.append(Step((SHORT,) * 4, (1, 2, 3, 4)))
    stream.append(Step((LONG,) * 4, (0x00, 0x01, 0xFF, 0x80)))
    check("hand stream words", stream.words(), [0xFF01005510308100, 0x0000000000000080])
    check("hand stream length", stream.length, 72)
    memory = stream.words() + [None] * (STREAM_WORDS - 2)
    codebooks = [[(segment << 56) | (entry << 8) | 0xA5 for entry in range(CODEBOOK_WORDS)]
                 for segment in range(SEGMENTS)]
    issued = expected_stream(memory, codebooks, 2)
    first = sum(codebooks[segment][segment + 1] << (64 * segment) for segment in range(SEGMENTS))
    second = (codebooks[0][64] | codebooks[1][65] << 64 | codebooks[2][63] << 128 | codebooks[3][192] << 192)
    check("hand stream instructions", issued, [(first, 32), (second, 40)])

    # Interleave
    check("interleave", interleave([10, 11, 12, 13, 14]), ([10, 12, 14], [11, 13]))

    # Repeats, literals and padding
    stream = Stream()
    stream.append(Step((REPEAT, LITERAL, REPEAT, SHORT), (0, 0x0123456789ABCDEF, 0, 5)), padding=0x3)
    stream.append(Step((LITERAL, REPEAT, REPEAT, REPEAT), (0xFEDCBA9876543210, 0, 0, 0)))
    stream.append(Step((REPEAT,) * 4, (0,) * 4))
    memory = stream.words() + [None] * (STREAM_WORDS - len(stream.words()))
    issued = expected_stream(memory, codebooks, 3)
    first = (0x0123456789ABCDEF << 64) | (codebooks[3][5] << 192)
    second = 0xFEDCBA9876543210 | (first & ~SEGMENT_MASK)
    check("repeat after a strobe is zero", issued[0], (first, 80))
    check("repeat keeps the previous segment", issued[1], (second, 72))
    check("four repeats", issued[2], (second, 8))

    # Wrap from word 511 to word 0
    bits = 0
    wrapped = Step((LITERAL, SHORT, SHORT, SHORT), (0x8000000000000001, 7, 8, 9))
    value, length = encode_step(wrapped)
    start = STREAM_BITS - 40
    bits = (value << start) & ((1 << STREAM_BITS) - 1) | (value >> 40)
    check("wrapped step", decode_step(bits, start), (wrapped, 92))

    # Issue rate
    check("issue rate at 100%", issue_rate([32, 264, 136, 8], [10, 13, 15, 16]), 100.0)
    check("issue rate with a stall", issue_rate([32, 32, 32, 32], [0, 1, 3, 4]), 80.0)

    # Record headers
    check("record header", record_header(5, MEMORY_STREAM, 0x1FF, 512), 0x0000020001FF0405)
    check("ignored header bits", record_header(1, 2, 3, 4, ignored=WORD_MASK) & HEADER_FIELDS,
          record_header(1, 2, 3, 4))

    # Loader wrap and dropped records
    memories = [SliceMemories() for _ in range(SLICES)]
    apply_load_words(memories, [record_header(2, MEMORY_STREAM, 510, 3), 1, 2, 3,
                                record_header(2, 1, 255, 2), 4, 5,
                                record_header(2, 6, 0, 1), 6,
                                record_header(2, 0, 0, 0)])
    check("stream wrap", (memories[2].stream[510], memories[2].stream[511], memories[2].stream[0]), (1, 2, 3))
    check("codebook wrap", (memories[2].codebooks[1][255], memories[2].codebooks[1][0]), (4, 5))
    check("memory 6 dropped", memories[2].stream[1], None)

    # Round trip on random steps
    generator = random.Random(1)
    for _ in range(2000):
        classes = tuple(generator.randrange(4) for _ in range(SEGMENTS))
        codewords = tuple(generator.getrandbits(CODEWORD_BITS[kind]) if CODEWORD_BITS[kind] else 0 for kind in classes)
        step = Step(classes, codewords)
        padding = generator.getrandbits(step.length - HEADER_BITS - sum(CODEWORD_BITS[kind] for kind in classes))
        value, length = encode_step(step, padding)
        position = generator.randrange(0, STREAM_BITS, 4)
        bits = ((value << position) | (value >> (STREAM_BITS - position))) & ((1 << STREAM_BITS) - 1)
        seen, seen_length = decode_step(bits, position)
        if (seen, seen_length) != (step, length):
            failures.append(f"round trip at bit {position}: {step} became {seen}")
            break
        if not SHORTEST_STEP <= length <= LONGEST_STEP or length % 4:
            failures.append(f"length {length} of {step}")
            break

    for failure in failures:
        print(f"FAIL {failure}")
    print("self-test " + ("failed" if failures else "passed"))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Soria-ISEQ reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model against typed vectors")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
