#!/usr/bin/env python3
# Further-HENC testbench cases

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from henc_decoder import decode  # noqa: E402
from henc_model import (  # noqa: E402
    CACHED,
    FULL,
    METHOD_NAMES,
    PATCH,
    STORED,
    Beat,
    announce_ends,
    build_table,
    encode,
)

FULL_LITERALS = 2048
CASES = {}


def case(function):
    CASES[function.__name__] = function
    return function


def case_mode(name):
    head, _, tail = name.rpartition("_mode")
    if head and tail.isdigit() and 0 <= int(tail) <= 7:
        return int(tail)
    return 7


# Distributions

def zipf(symbols, exponent):
    return {symbol: 1.0 / (rank + 1) ** exponent for rank, symbol in enumerate(symbols)}


TEXT = zipf(b" etaoinshrdlcumwfgypbvkjxqz", 1.0)
TEXT_DIGITS = dict(TEXT)
TEXT_DIGITS.update({digit: 0.02 for digit in b"0123456789"})
TEXT_DIGITS[ord("e")] = 0.03
TEXT_DIGITS[ord("z")] = 0.3
TEXT_PUNCT = dict(TEXT)
TEXT_PUNCT.update({mark: 0.03 for mark in b".,;:\n\"'"})
TEXT_PUNCT[ord("a")] = 0.01
UNIFORM = {symbol: 1.0 for symbol in range(256)}


def wide(seed):
    symbols = [symbol for symbol in range(256) if symbol not in TEXT_DIGITS]
    random.Random(seed).shuffle(symbols)
    return zipf(symbols, 1.2)


WIDE = wide(11)


def draw(rng, distribution, count):
    symbols = list(distribution)
    weights = [distribution[symbol] for symbol in symbols]
    return rng.choices(symbols, weights=weights, k=count)


def covering_draw(rng, distribution, count):
    literals = list(distribution) + draw(rng, distribution, count - len(distribution))
    rng.shuffle(literals)
    return literals


def flat_literals(rng):
    low = list(range(256)) * 4
    high = list(range(256)) * 4
    rng.shuffle(low)
    rng.shuffle(high)
    literals = []
    for a, b in zip(low, high):
        literals += [a, b]
    return literals


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.beats = []

    def block(self, literals, page=False, end=True, junk=False):
        """Append one block. With junk, unused high bytes and stray page flags are random."""
        start = len(self.beats)
        for index in range(0, len(literals), 2):
            low = literals[index]
            if index + 1 < len(literals):
                self.beats.append(Beat(low | literals[index + 1] << 8))
            else:
                filler = self.rng.randrange(256) if junk else 0
                self.beats.append(Beat(low | filler << 8, half=True))
        count = len(self.beats) - start
        if self.beats[-1].half and not end:
            raise ValueError("an odd block needs lit_end")
        if count > 1024 or (not end and count != 1024):
            raise ValueError("only a 1,024-beat block may end by its count")

        # Mark the first and last beats
        first = self.beats[start]
        self.beats[start] = Beat(first.data, first.half, first.end, False, page)
        if end:
            last = self.beats[-1]
            self.beats[-1] = Beat(last.data, last.half, True, False, last.page)
        if junk:
            for index in range(start + 1, len(self.beats)):
                if self.rng.random() < 0.1:
                    beat = self.beats[index]
                    self.beats[index] = Beat(beat.data, beat.half, beat.end, False, True)
        return self

    def finish(self):
        return announce_ends(self.beats)


def expect(encoding, methods=None, present=None):
    chosen = [block.method for block in encoding.blocks]
    if methods is not None and chosen != methods:
        names = [METHOD_NAMES[m] for m in chosen]
        raise AssertionError(f"methods {names}, expected {[METHOD_NAMES[m] for m in methods]}")
    if present is not None and not set(present) <= set(chosen):
        raise AssertionError(f"methods {set(chosen)} lack {set(present)}")


def sample_sensitive(block, symbol):
    """True when one sample less of symbol changes the new table."""
    weights = block.weights
    if weights.samples[symbol] == 0:
        return False
    build = list(weights.build)
    build[symbol] = weights.samples[symbol] - 1 or weights.seen[symbol]
    return build_table(build).lengths != block.build.lengths


# Cases

@case
def workload(rng):
    plan = [TEXT, TEXT, UNIFORM, TEXT_DIGITS, TEXT_PUNCT, "flat", "wide", WIDE, TEXT_DIGITS, TEXT]
    stream = Stream(rng)
    for index, distribution in enumerate(plan):
        if distribution == "flat":
            literals = flat_literals(rng)
        elif distribution == "wide":
            literals = covering_draw(rng, WIDE, FULL_LITERALS)
        else:
            literals = draw(rng, distribution, FULL_LITERALS)
        stream.block(literals, page=index == 9, end=index % 2 == 1)
    expected = [FULL, CACHED, STORED, PATCH, PATCH, STORED, FULL, CACHED, CACHED, FULL]
    return stream.finish(), lambda encoding: expect(encoding, expected)


@case
def pages(rng):
    stream = Stream(rng)
    stream.block(draw(rng, TEXT, FULL_LITERALS), page=True)
    stream.block(draw(rng, TEXT, 1500), page=True)
    stream.block(draw(rng, TEXT, 6), page=True)
    stream.block(draw(rng, WIDE, FULL_LITERALS), page=True, end=False)
    stream.block(draw(rng, UNIFORM, 801), page=True)
    stream.block(draw(rng, TEXT_DIGITS, 999), page=True, junk=True)

    def check(encoding):
        expect(encoding, [FULL, FULL, STORED, FULL, STORED, FULL])
        for block in encoding.blocks:
            assert block.page and not any(block.cache_before.valid)
    return stream.finish(), check


@case
def short_after_full(rng):
    stream = Stream(rng)
    stream.block(draw(rng, TEXT, FULL_LITERALS))
    stream.block(draw(rng, TEXT, 2))
    stream.block(draw(rng, TEXT, 1))
    stream.block(draw(rng, TEXT, FULL_LITERALS), end=False)
    stream.block(draw(rng, TEXT, 6))
    stream.block(draw(rng, WIDE, FULL_LITERALS))
    stream.block(draw(rng, WIDE, 4))
    stream.block([0x7F, 0x80])
    stream.block(draw(rng, TEXT_DIGITS, FULL_LITERALS))
    stream.block(draw(rng, TEXT_DIGITS, 3))

    def check(encoding):
        short = [block for block in encoding.blocks if block.beats < 8]
        assert len(short) == 6
        expect(encoding, present=[CACHED, STORED, FULL, PATCH])
    return stream.finish(), check


@case
def odd_half(rng):
    stream = Stream(rng)
    stream.block(draw(rng, TEXT, 2047), junk=True)
    stream.block(draw(rng, TEXT, 1), junk=True)
    stream.block(draw(rng, TEXT, 1023), junk=True)

    # End a block with a half beat whose one sample decides the new table
    prefix = draw(rng, TEXT_DIGITS, 1200)
    for symbol in sorted(TEXT_DIGITS, key=lambda s: -TEXT_DIGITS[s]):
        trial = Stream(rng).block(prefix + [symbol], page=True).finish()
        block = encode(trial).blocks[0]
        if block.method == FULL and sample_sensitive(block, symbol):
            break
    else:
        raise AssertionError("no half-beat symbol changes the table")
    stream.block(prefix + [symbol], page=True, junk=True)
    stream.block([0x55], junk=True)

    def check(encoding):
        counts = [len(block.literals) for block in encoding.blocks]
        assert counts == [2047, 1, 1023, 1201, 1], counts
        assert sample_sensitive(encoding.blocks[3], symbol)
    return stream.finish(), check


@case
def flat256(rng):
    stream = Stream(rng)
    stream.block(flat_literals(rng))
    stream.block(flat_literals(rng), end=False)
    stream.block(draw(rng, TEXT, 1000))

    def check(encoding):
        for block in encoding.blocks[:2]:
            assert set(block.new_lengths) == {8}
    return stream.finish(), check


@case
def skewed(rng):
    stream = Stream(rng)
    major, minor, other = 0x00, 0xFF, 0x3C
    stream.block([major if rng.random() < 0.9 else minor for _ in range(FULL_LITERALS)])
    stream.block([major] * FULL_LITERALS)
    stream.block([other] * 1999)
    stream.block(draw(rng, UNIFORM, FULL_LITERALS), end=False)
    stream.block([other, major] * 700)

    def check(encoding):
        expect(encoding, [FULL, CACHED, PATCH, STORED, PATCH])
        for index in (0, 1, 2, 4):
            block = encoding.blocks[index]
            table = block.new_lengths if block.method != CACHED else block.cache_before.tables[block.entry]
            assert {table[s] for s in set(block.literals)} == {1}
    return stream.finish(), check


def neighbour_literals(pairs, background):
    literals = []
    for index in range(pairs):
        literals += [0x64 if index % 2 == 0 else 0x65, 0x64 if index % 3 else 0x65]
    return literals + background[:FULL_LITERALS - 2 * pairs]


@case
def neighbours(rng):
    stream = Stream(rng)
    background = draw(rng, TEXT, FULL_LITERALS)

    # Search alternation lengths where one sample of each neighbour counts
    chosen = []
    for symbol in (0x64, 0x65):
        for pairs in range(10, 600):
            literals = neighbour_literals(pairs, background)
            block = encode(Stream(rng).block(literals, page=True).finish()).blocks[0]
            if block.method == FULL and sample_sensitive(block, symbol):
                break
        else:
            raise AssertionError(f"no count of {symbol:#x} changes the table")
        chosen.append((symbol, literals))
        stream.block(literals, page=True)
    stream.block([0x64, 0x65] * 1024, end=False)
    stream.block([0x00, 0x01, 0xFE, 0xFF, 0x01, 0x00] * 300)

    def check(encoding):
        for block, (symbol, literals) in zip(encoding.blocks, chosen):
            assert block.literals == literals and block.method == FULL
            assert sample_sensitive(block, symbol)
    return stream.finish(), check


LUCAS_CHAIN = [1, 1, 1, 3, 4, 7, 11, 18, 29, 47, 76, 123, 199, 322]
FIBONACCI = [1, 1, 2, 3, 5, 8, 13, 21, 34, 55, 89, 144, 233, 377]


def weighted_block(rng, counts, symbols):
    """Low bytes follow counts exactly, high bytes repeat symbols already present."""
    low = []
    for count, symbol in zip(counts, symbols):
        low += [symbol] * count
    rng.shuffle(low)
    literals = []
    for symbol in low:
        literals += [symbol, symbols[-1]]
    return literals


@case
def deep_limit(rng):
    stream = Stream(rng)
    symbols = rng.sample(range(256), len(LUCAS_CHAIN))
    stream.block(weighted_block(rng, LUCAS_CHAIN, symbols))
    stream.block(weighted_block(rng, FIBONACCI, rng.sample(range(256), len(FIBONACCI))))
    stream.block(weighted_block(rng, LUCAS_CHAIN, symbols))

    def check(encoding):
        for block in encoding.blocks[:2]:
            assert max(d for d, count in enumerate(block.build.tree_depths) if count) > 11
            assert max(block.new_lengths) == 11
        assert encoding.blocks[2].method == CACHED
    return stream.finish(), check


@case
def cached_lengths(rng):
    stream = Stream(rng)
    geometric = LUCAS_CHAIN[:12]
    symbols = rng.sample(range(256), len(geometric))
    stream.block(draw(rng, TEXT, FULL_LITERALS))
    stream.block(weighted_block(rng, geometric, symbols))
    stream.block(weighted_block(rng, geometric, symbols))
    stream.block(draw(rng, TEXT, 900))

    def check(encoding):
        expect(encoding, [FULL, PATCH, CACHED, CACHED])
        block = encoding.blocks[2]
        assert block.entry == 1
        table = block.cache_before.tables[1]
        assert {table[s] for s in set(block.literals)} == set(range(1, 12))
    return stream.finish(), check


@case
def stored_mode0(rng):
    stream = Stream(rng)
    stream.block(draw(rng, TEXT, FULL_LITERALS))
    stream.block(draw(rng, TEXT, FULL_LITERALS))
    stream.block(draw(rng, TEXT_DIGITS, 777))
    stream.block(draw(rng, TEXT, 2), page=True)
    return stream.finish(), lambda encoding: expect(encoding, [STORED] * 4)


@case
def patch_page(rng):
    stream = Stream(rng)
    stream.block(draw(rng, TEXT, FULL_LITERALS))
    stream.block(draw(rng, TEXT_DIGITS, FULL_LITERALS))
    stream.block(draw(rng, TEXT_DIGITS, FULL_LITERALS), page=True)
    stream.block(draw(rng, TEXT_DIGITS, FULL_LITERALS))
    stream.block(draw(rng, TEXT, 1200))

    def check(encoding):
        expect(encoding, [FULL, PATCH, FULL, CACHED, PATCH])
        assert encoding.blocks[3].entry == 0
    return stream.finish(), check


@case
def page_ignored(rng):
    stream = Stream(rng)
    stream.block(draw(rng, TEXT, FULL_LITERALS))
    stream.block(draw(rng, TEXT, FULL_LITERALS), junk=True)
    stream.block(draw(rng, TEXT, 1000), junk=True)
    stream.block(draw(rng, TEXT, FULL_LITERALS), end=False, junk=True)
    return stream.finish(), lambda encoding: expect(encoding, [FULL, CACHED, CACHED, CACHED])


@case
def ties(rng):
    stream = Stream(rng)
    first = rng.sample(range(256), 128)
    second = [first[0], first[1]] + rng.sample([s for s in range(256) if s not in first], 126)
    a, b = first[0], first[1]

    # Cached and stored both cost 94 bits: 17 + 10 * 7 + 7 = 14 + 8 * 10
    stream.block(weighted_block(rng, [8] * 128, first))
    stream.block([a, b] * 5)
    stream.block(weighted_block(rng, [8] * 128, second))
    stream.block([a, b] * 5)

    def check(encoding):
        expect(encoding, [FULL, CACHED, FULL, CACHED])
        tie = encoding.blocks[1]
        assert tie.costs.cached == {0: 94} and tie.costs.stored == 94
        tie = encoding.blocks[3]
        assert tie.costs.cached == {0: 94, 1: 94} and tie.entry == 0
        assert tie.cache_before.order[-1] == 1
    return stream.finish(), check


ALPHABETS = 9


@case
def lru_replace(rng):
    symbols = list(range(256))
    rng.shuffle(symbols)
    alphabets = [symbols[28 * k:28 * k + 28] for k in range(ALPHABETS)]
    distributions = [zipf(alphabet, 0.8) for alphabet in alphabets]
    stream = Stream(rng)
    for index in list(range(8)) + [0, 8, 3, 1, 0]:
        stream.block(draw(rng, distributions[index], 600))

    # Use the least recently used entry so that the next table must skip it
    def check(encoding):
        methods = [block.method for block in encoding.blocks]
        assert methods[0] == FULL and set(methods[1:8]) <= {PATCH, FULL}
        assert [block.written_entry for block in encoding.blocks[:8]] == list(range(8))
        assert methods[8] == CACHED and encoding.blocks[8].entry == 0
        assert encoding.blocks[9].written_entry == 1
        assert methods[10] == CACHED and encoding.blocks[10].entry == 3
        assert encoding.blocks[11].written_entry == 2
        assert methods[12] == CACHED and encoding.blocks[12].entry == 0
    return stream.finish(), check


def mixed(rng):
    stream = Stream(rng)
    stream.block(draw(rng, TEXT, FULL_LITERALS))
    stream.block(draw(rng, TEXT, 900))
    stream.block(draw(rng, TEXT_DIGITS, 1300))
    stream.block(draw(rng, UNIFORM, 400))
    stream.block(draw(rng, WIDE, FULL_LITERALS), end=False)
    stream.block(draw(rng, TEXT_DIGITS, 1101))
    stream.block(draw(rng, TEXT, 700), page=True)
    stream.block(draw(rng, TEXT, 5))
    return stream.finish(), None


for _mode in range(3, 8):
    _name = "mixed" if _mode == 7 else f"mixed_mode{_mode}"
    CASES[_name] = mixed


@case
def random_blocks(rng):
    stream = Stream(rng)
    for _ in range(24):
        size = rng.choice([rng.randint(1, 8), rng.randint(1, 2048), FULL_LITERALS])
        alphabet = rng.sample(range(256), rng.randint(1, 256))
        distribution = zipf(alphabet, rng.uniform(0.0, 2.5))
        literals = draw(rng, distribution, size)
        by_count = size == FULL_LITERALS and rng.random() < 0.5
        stream.block(literals, page=rng.random() < 0.2, end=not by_count, junk=rng.random() < 0.5)
    return stream.finish(), None


# Output

def generate(name):
    rng = random.Random(f"henc-{name}")
    beats, check = CASES[name](rng)
    mode = case_mode(name)
    encoding = encode(beats, mode)
    if check is not None:
        check(encoding)

    # Decode the words again and compare the literals
    decoded = decode(encoding.words)
    if [block.literals for block in decoded] != [block.literals for block in encoding.blocks]:
        raise AssertionError(f"{name}: decoded literals differ")
    if [block.method for block in decoded] != [METHOD_NAMES[block.method] for block in encoding.blocks]:
        raise AssertionError(f"{name}: decoded methods differ")
    return beats, mode, encoding


def beat_value(beat):
    return beat.end_next << 19 | beat.page << 18 | beat.end << 17 | beat.half << 16 | beat.data


def write_case(folder, name, beats, encoding):
    with open(os.path.join(folder, f"{name}.beats.hex"), "w") as handle:
        for beat in beats:
            handle.write(f"{beat_value(beat):05x}\n")
    with open(os.path.join(folder, f"{name}.words.hex"), "w") as handle:
        for data, last in encoding.words:
            handle.write(f"{int(last) << 32 | data:09x}\n")


def summary(name, mode, beats, encoding):
    methods = {}
    for block in encoding.blocks:
        methods[block.method_name] = methods.get(block.method_name, 0) + 1
    listed = " ".join(f"{method}={count}" for method, count in sorted(methods.items()))
    return f"{name:18s} mode {mode}  beats {len(beats):6d}  blocks {len(encoding.blocks):3d}  words {len(encoding.words):6d}  {listed}"


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    names = arguments.names or sorted(CASES)
    total_beats = 0
    for name in names:
        beats, mode, encoding = generate(name)
        write_case(arguments.out, name, beats, encoding)
        total_beats += len(beats)
        print(summary(name, mode, beats, encoding), flush=True)
    print(f"wrote {len(names)} cases, {total_beats} beats, to {os.path.normpath(arguments.out)}")


if __name__ == "__main__":
    main()
