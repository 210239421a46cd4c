#!/usr/bin/env python3
# Engine unit bench stimulus and checker

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import henc_model as model  # noqa: E402


def literal_block(literals, page=False):
    return model.beats_from_literals(literals, page=page)


def synthetic_beats(seed):
    rng = random.Random(seed)
    beats = []
    modes = []

    def add(literals, mode=7, page=False):
        block = literal_block(literals, page)
        beats.extend(block)
        modes.append(mode)

    flat = [s for s in range(256)] * 8
    rng.shuffle(flat)
    add(flat)
    add([0x41])
    add([0x41, 0x41, 0x41])
    skewed = [min(int(rng.expovariate(0.08)), 255) for _ in range(2048)]
    add(skewed)
    add(skewed)
    changed = list(skewed)
    for k in range(40):
        changed[k] = 200 + k % 50
    add(changed)
    fib = []
    a, b = 1, 1
    for s in range(20):
        fib += [s] * a
        a, b = b, a + b
        if len(fib) > 1900:
            break
    add(fib[:2048])
    add([rng.randrange(256) for _ in range(2048)])
    add([rng.choice([0x64, 0x65]) for _ in range(2048)])
    add(skewed, page=True)
    add(skewed, mode=0)
    add(changed, mode=4)
    add(changed, mode=2)
    add([rng.randrange(16) for _ in range(rng.randrange(1, 300))])
    add(skewed, mode=2)
    add([0x5A] * 2048)
    add([x for s in range(1024) for x in (0x33, s % 256)])
    add([x for s in range(1024) for x in (s % 7, 255 - s % 200)], page=True)
    add(skewed[:777])
    for _ in range(6):
        n = rng.randrange(1, 2049)
        spread = rng.choice([2, 8, 40, 256])
        add([min(int(rng.expovariate(1.0 / spread)), 255) for _ in range(n)], page=(rng.random() < 0.2),
            mode=rng.choice([7, 7, 7, 1, 3, 5, 6]))
    for _ in range(8):
        add(skewed if rng.random() < 0.5 else changed)
    return beats, modes


def span_beats(seed):
    rng = random.Random(seed)
    beats = []
    modes = []

    # Both bytes of a beat carry the symbol, so that the sampled count sets
    # the weight
    def add(weights, page=False):
        literals = []
        for symbol, weight in weights.items():
            literals += [symbol, symbol] * weight
        pairs = [literals[k:k + 2] for k in range(0, len(literals), 2)]
        rng.shuffle(pairs)
        beats.extend(literal_block([x for pair in pairs for x in pair], page))
        modes.append(7)

    # Alternate full and empty spans of every presort width, so that a full
    # run meets an empty one on both sides at each width
    for width in range(8, 33):
        for phase in (0, 1):
            present = [s for s in range(256) if (s // width) % 2 == phase]
            add({s: rng.randint(1, 7) for s in present}, page=(phase == 0))

    # Spans of random length, and the symbols of a short last run alone
    for _ in range(6):
        weights = {}
        s = rng.randrange(8)
        while s < 256:
            span = rng.randint(1, 40)
            if rng.random() < 0.5:
                for t in range(s, min(s + span, 256)):
                    weights[t] = rng.randint(1, 4)
            s += span
        add(weights or {0: 1})
    for last in ([255], [254, 255], [255, 0], list(range(240, 256)), list(range(250, 256))):
        add({s: rng.randint(1, 9) for s in last})
    return beats, modes


def case_beats(path):
    beats = model.read_beats(path)
    name = os.path.basename(path).split(".")[0]
    mode = 7
    if "_mode" in name:
        mode = int(name.split("_mode")[1])
    blocks = model.frame_blocks(beats)
    return beats, [mode] * len(blocks)


def write_stimulus(beats, modes, path):
    blocks = model.frame_blocks(beats)
    with open(path, "w") as handle:
        for number, block in enumerate(blocks):
            for k in range(block.beats):
                beat = beats[block.first_beat + k]
                value = beat.data & 0xFFFF
                if beat.half:
                    value |= 1 << 16
                if k == 0:
                    value |= 1 << 17
                if k == block.beats - 1:
                    value |= 1 << 18
                    value |= (len(block.literals) - 1) << 20
                if block.page:
                    value |= 1 << 19
                value |= modes[number] << 33
                handle.write(f"{value:09x}\n")
    return blocks


def field(code, length):
    value = 0
    for k in range(length):
        value |= ((code >> (length - 1 - k)) & 1) << k
    return value | (length << 11)


def expanded(lengths):
    codes = model.canonical_codes(lengths)
    words = []
    for a in range(128):
        low = field(codes[2 * a], lengths[2 * a])
        high = field(codes[2 * a + 1], lengths[2 * a + 1])
        words.append(low | (high << 15))
    return words


def header_bits(result):
    bits = []
    for i in range(result.header_bits):
        bits.append((result.words[i // 32] >> (i % 32)) & 1)
    return bits


def check(stimulus_beats, modes, result_path, choice_limit=None):
    encoder = model.Encoder()
    blocks = model.frame_blocks(stimulus_beats)
    expected = [encoder.encode_block(block, modes[n]) for n, block in enumerate(blocks)]

    choices = {}
    tables = {}
    chunks = {}
    # Keep what follows the last core reset; the stream starts again there
    with open(result_path) as handle:
        lines = handle.read().splitlines()
    resets = [n for n, line in enumerate(lines) if line.strip() == "RESET"]
    if resets:
        print(f"engine_check: checking the {len(lines) - resets[-1] - 1} result lines after the last reset")
        lines = lines[resets[-1] + 1:]
    if True:
        for line in lines:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "CHOICE":
                choices[int(parts[1])] = [int(x) for x in parts[2:]]
            elif parts[0] == "CT":
                # An unknown word from a four-state run never equals a model word
                word = None if any(c in "xXzZ" for c in parts[3]) else int(parts[3], 16)
                tables.setdefault(int(parts[1]), {})[int(parts[2])] = word
            elif parts[0] == "HDR":
                if any(c in "xXzZ" for c in parts[3] + parts[4]):
                    chunks.setdefault(int(parts[1]), []).append((int(parts[2]), None, 0))
                else:
                    chunks.setdefault(int(parts[1]), []).append((int(parts[2]), int(parts[3], 16), int(parts[4])))

    failures = 0
    cycles = []
    for n, result in enumerate(expected):
        problems = []
        if n not in choices:
            print(f"engine_check: block {n}: FAIL no choice")
            failures += 1
            continue
        method, half, table, count, page, cycle = choices[n]
        cycles.append(cycle)
        if method != result.method:
            problems.append(f"method {method} expected {result.method} (costs {result.costs})")
        if count != len(result.literals) - 1:
            problems.append(f"count {count} expected {len(result.literals) - 1}")
        if page != int(result.page):
            problems.append(f"page {page} expected {int(result.page)}")
        if half != int(result.method == model.CACHED):
            problems.append(f"half {half}")
        if table != n % 2:
            problems.append(f"table {table}")
        if choice_limit is not None and cycle > choice_limit:
            problems.append(f"choice after {cycle} cycles, limit {choice_limit}")

        # New table codes in the first half
        words = tables.get(n, {})
        new_words = expanded(result.new_lengths)
        bad = [a for a in range(128) if words.get(a) != new_words[a]]
        if bad:
            a = bad[0]
            problems.append(f"{len(bad)} new-table words differ, first {a}: {words.get(a)} expected {new_words[a]:08x}")

        # Best eligible cached table in the second half
        if result.costs.cached:
            best = min(result.costs.cached, key=lambda e: (result.costs.cached[e], e))
            cached_words = expanded(result.cache_before.tables[best])
            bad = [a for a in range(128) if words.get(128 + a) != cached_words[a]]
            if bad:
                a = bad[0]
                problems.append(f"{len(bad)} cached-table words differ, first {a}")

        # Header bit string
        got = []
        for bits, data, _ in chunks.get(n, []):
            got += [None] * bits if data is None else [(data >> i) & 1 for i in range(bits)]
        want = header_bits(result)
        if got != want:
            first = next((i for i in range(min(len(got), len(want))) if got[i] != want[i]), min(len(got), len(want)))
            problems.append(f"header differs at bit {first} ({len(got)} bits, expected {len(want)})")
        lasts = [last for _, _, last in chunks.get(n, [])]
        if lasts and (lasts[-1] != 1 or any(lasts[:-1])):
            problems.append("hdr_last misplaced")

        status = "FAIL " + "; ".join(problems) if problems else "ok"
        print(f"engine_check: block {n} {result.method_name} m={sum(1 for w in result.weights.build if w)} "
              f"choice after {cycle} cycles: {status}")
        failures += bool(problems)

    if cycles:
        print(f"engine_check: longest load-to-choice {max(cycles)} cycles")
    if failures:
        print(f"engine_check: FAIL {failures} of {len(expected)} blocks")
        return 1
    print(f"engine_check: PASS {len(expected)} blocks")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["stimulus", "check"])
    parser.add_argument("--case", help="a beats file from tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spans", action="store_true", help="blocks of full and empty symbol spans")
    parser.add_argument("--choice-limit", type=int, help="latest choice, in cycles from the load start")
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--result")
    args = parser.parse_args()

    if args.case:
        beats, modes = case_beats(args.case)
    elif args.spans:
        beats, modes = span_beats(args.seed)
    else:
        beats, modes = synthetic_beats(args.seed)

    if args.command == "stimulus":
        blocks = write_stimulus(beats, modes, args.stimulus)
        print(f"engine_check: wrote {len(blocks)} blocks to {args.stimulus}")
        return 0
    return check(beats, modes, args.result, args.choice_limit)


if __name__ == "__main__":
    sys.exit(main())
