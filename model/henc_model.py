# Further-HENC reference encoder

from dataclasses import dataclass, field

SYMBOLS = 256
MAX_LENGTH = 11
MAX_DEPTH = 14
BLOCK_BEATS = 1024
CACHE_ENTRIES = 8
WORD_MASK = 0xFFFFFFFF

STORED = 0
CACHED = 1
PATCH = 2
FULL = 3
METHOD_NAMES = {STORED: "stored", CACHED: "cached", PATCH: "patch", FULL: "full"}

MODE_CACHED = 1
MODE_PATCH = 2
MODE_FULL = 4


@dataclass(frozen=True)
class Beat:
    data: int
    half: bool = False
    end: bool = False
    end_next: bool = False
    page: bool = False


@dataclass
class Block:
    first_beat: int
    page: bool
    beats: int = 0
    literals: list = field(default_factory=list)
    low_bytes: list = field(default_factory=list)


def frame_blocks(beats):
    blocks = []
    current = None
    for index, beat in enumerate(beats):
        if current is None:
            # The first block after reset opens a page whatever lit_page says
            current = Block(index, bool(beat.page) or not blocks)
        if beat.half and not beat.end:
            raise ValueError(f"beat {index}: lit_half without lit_end")

        low = beat.data & 0xFF
        high = (beat.data >> 8) & 0xFF
        current.low_bytes.append(low)
        current.literals.append(low)
        if not beat.half:
            current.literals.append(high)
        current.beats += 1

        if beat.end or current.beats == BLOCK_BEATS:
            blocks.append(current)
            current = None
    if current is not None:
        raise ValueError("stream ends inside a block")
    return blocks


@dataclass
class Weights:
    samples: list
    seen: list
    build: list
    cost: list


def block_weights(block):
    samples = [0] * SYMBOLS
    for byte in block.low_bytes:
        samples[byte] += 1
    seen = [0] * SYMBOLS
    for literal in block.literals:
        seen[literal] = 1
    build = [samples[s] if samples[s] else seen[s] for s in range(SYMBOLS)]
    cost = [2 * samples[s] if samples[s] else seen[s] for s in range(SYMBOLS)]
    return Weights(samples, seen, build, cost)


@dataclass
class Build:
    lengths: list
    ranks: list
    merges: list
    tree_depths: list
    limited_depths: list
    limit_steps: int


def limit_depths(depths):
    depths = list(depths)
    steps = 0
    for i in range(MAX_DEPTH, MAX_LENGTH, -1):
        while depths[i] > 0:
            j = i - 2
            while depths[j] == 0:
                j -= 1
                steps += 1
                if j < 1:
                    raise ValueError("no shorter leaf to lengthen")
            depths[i] -= 2
            depths[i - 1] += 1
            depths[j + 1] += 2
            depths[j] -= 1
            steps += 1
    return depths, steps


def build_table(weights):
    leaves = sorted((weight, symbol) for symbol, weight in enumerate(weights) if weight > 0)
    count = len(leaves)
    if count == 0:
        raise ValueError("block without literals")
    ranks = [symbol for _, symbol in leaves]
    depths = [0] * (MAX_DEPTH + 1)
    merges = []

    # Build the two-queue tree
    if count == 1:
        depths[1] = 1
    else:
        nodes = []
        leaf_head = 0
        node_head = 0
        for _ in range(count - 1):
            children = []
            total = 0
            for _ in range(2):
                take_leaf = leaf_head < count and (
                    node_head == len(nodes) or leaves[leaf_head][0] <= nodes[node_head][0]
                )
                if take_leaf:
                    children.append(("leaf", leaf_head))
                    total += leaves[leaf_head][0]
                    leaf_head += 1
                else:
                    children.append(("node", node_head))
                    total += nodes[node_head][0]
                    node_head += 1
            nodes.append((total, children))
            merges.append(sum(1 for kind, _ in children if kind == "leaf"))

        # Count leaves by depth from the root down
        node_depth = [0] * len(nodes)
        for index in range(len(nodes) - 1, -1, -1):
            for kind, child in nodes[index][1]:
                if kind == "node":
                    node_depth[child] = node_depth[index] + 1
                else:
                    depth = node_depth[index] + 1
                    if depth > MAX_DEPTH:
                        raise ValueError(f"tree depth {depth} exceeds {MAX_DEPTH}")
                    depths[depth] += 1

    tree_depths = list(depths)
    limited, steps = limit_depths(depths)

    # Assign lengths by rank, longest first
    lengths = [0] * SYMBOLS
    rank = 0
    for length in range(MAX_LENGTH, 0, -1):
        for _ in range(limited[length]):
            lengths[ranks[rank]] = length
            rank += 1
    assert rank == count
    return Build(lengths, ranks, merges, tree_depths, limited, steps)


def canonical_codes(lengths):
    counts = [0] * (MAX_LENGTH + 1)
    for length in lengths:
        if length:
            counts[length] += 1
    next_code = [0] * (MAX_LENGTH + 1)
    for length in range(2, MAX_LENGTH + 1):
        next_code[length] = (next_code[length - 1] + counts[length - 1]) * 2
    codes = [0] * SYMBOLS
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = next_code[length]
            next_code[length] += 1
    return codes


@dataclass(frozen=True)
class CacheState:
    valid: tuple
    tables: tuple
    order: tuple


class TableCache:
    def __init__(self):
        self.valid = [False] * CACHE_ENTRIES
        self.tables = [None] * CACHE_ENTRIES
        self.order = list(range(CACHE_ENTRIES))

    def clear(self):
        self.valid = [False] * CACHE_ENTRIES

    def use(self, entry):
        self.order.remove(entry)
        self.order.append(entry)

    def insert(self, table):
        invalid = [entry for entry in range(CACHE_ENTRIES) if not self.valid[entry]]
        entry = invalid[0] if invalid else self.order[0]
        self.valid[entry] = True
        self.tables[entry] = list(table)
        self.use(entry)
        return entry

    def state(self):
        tables = tuple(tuple(table) if valid else None for valid, table in zip(self.valid, self.tables))
        return CacheState(tuple(self.valid), tables, tuple(self.order))


@dataclass
class Costs:
    stored: int
    cached: dict
    patch: int
    patch_base: int
    patch_changes: int
    full: int


def weighted_bits(cost_weights, lengths):
    return sum(weight * length for weight, length in zip(cost_weights, lengths))


def block_costs(literal_count, weights, new_lengths, cache):
    stored = 14 + 8 * literal_count

    # Cost every eligible cached entry
    cached = {}
    for entry in range(CACHE_ENTRIES):
        if not cache.valid[entry]:
            continue
        table = cache.tables[entry]
        if all(table[s] for s in range(SYMBOLS) if weights.seen[s]):
            cached[entry] = 17 + weighted_bits(weights.cost, table)

    # Pick the patch base by fewest changes
    new_bits = weighted_bits(weights.cost, new_lengths)
    patch = None
    patch_base = None
    patch_changes = None
    for entry in range(CACHE_ENTRIES):
        if not cache.valid[entry]:
            continue
        changes = sum(1 for a, b in zip(cache.tables[entry], new_lengths) if a != b)
        if patch_changes is None or changes < patch_changes:
            patch_base = entry
            patch_changes = changes
    if patch_base is not None:
        patch = 17 + 256 + 4 * patch_changes + new_bits

    full = 14 + 1024 + new_bits
    return Costs(stored, cached, patch, patch_base, patch_changes, full)


def choose(costs, mode):
    candidates = []
    if mode & MODE_CACHED:
        for entry in sorted(costs.cached):
            candidates.append((costs.cached[entry], CACHED, entry))
    if mode & MODE_PATCH and costs.patch is not None:
        candidates.append((costs.patch, PATCH, costs.patch_base))
    if mode & MODE_FULL:
        candidates.append((costs.full, FULL, None))
    candidates.append((costs.stored, STORED, None))

    # Keep the first of equal costs, so the candidate order breaks ties
    best = candidates[0]
    for candidate in candidates[1:]:
        if candidate[0] < best[0]:
            best = candidate
    return best[1], best[2]


class BitWriter:
    def __init__(self):
        self.words = []
        self.buffer = 0
        self.count = 0
        self.bits = 0

    def put(self, value, width):
        assert 0 <= value < (1 << width)
        self.buffer |= value << self.count
        self.count += width
        self.bits += width
        while self.count >= 32:
            self.words.append(self.buffer & WORD_MASK)
            self.buffer >>= 32
            self.count -= 32

    def put_code(self, code, length):
        reversed_code = 0
        for k in range(length):
            reversed_code |= ((code >> (length - 1 - k)) & 1) << k
        self.put(reversed_code, length)

    def finish(self):
        if self.count:
            self.words.append(self.buffer & WORD_MASK)
            self.buffer = 0
            self.count = 0
        return self.words


@dataclass
class BlockResult:
    index: int
    first_beat: int
    beats: int
    page: bool
    mode: int
    literals: list
    weights: Weights
    build: Build
    costs: Costs
    method: int
    entry: object
    cache_before: CacheState
    cache_after: CacheState
    written_entry: object
    header_bits: int
    total_bits: int
    words: list

    @property
    def new_lengths(self):
        return self.build.lengths

    @property
    def method_name(self):
        return METHOD_NAMES[self.method]


@dataclass
class Encoding:
    words: list
    blocks: list


class Encoder:
    def __init__(self):
        self.cache = TableCache()
        self.block_count = 0

    def encode_block(self, block, mode):
        if block.page:
            self.cache.clear()
        cache_before = self.cache.state()

        # Cost and choose
        weights = block_weights(block)
        build = build_table(weights.build)
        literal_count = len(block.literals)
        costs = block_costs(literal_count, weights, build.lengths, self.cache)
        method, entry = choose(costs, mode)

        # Write the header
        writer = BitWriter()
        writer.put(method, 2)
        writer.put(1 if block.page else 0, 1)
        writer.put(literal_count - 1, 11)
        if method == CACHED:
            writer.put(entry, 3)
            table = self.cache.tables[entry]
        elif method == PATCH:
            writer.put(entry, 3)
            base = self.cache.tables[entry]
            changed = [s for s in range(SYMBOLS) if base[s] != build.lengths[s]]
            for s in range(SYMBOLS):
                writer.put(1 if base[s] != build.lengths[s] else 0, 1)
            for s in changed:
                writer.put(build.lengths[s], 4)
            table = build.lengths
        elif method == FULL:
            for s in range(SYMBOLS):
                writer.put(build.lengths[s], 4)
            table = build.lengths
        else:
            table = None
        header_bits = writer.bits

        # Write the literals
        if method == STORED:
            for literal in block.literals:
                writer.put(literal, 8)
        else:
            codes = canonical_codes(table)
            for literal in block.literals:
                writer.put_code(codes[literal], table[literal])
        total_bits = writer.bits
        words = writer.finish()

        # Update the cache
        written_entry = None
        if method == CACHED:
            self.cache.use(entry)
        elif method in (PATCH, FULL):
            written_entry = self.cache.insert(build.lengths)

        result = BlockResult(
            index=self.block_count,
            first_beat=block.first_beat,
            beats=block.beats,
            page=block.page,
            mode=mode,
            literals=list(block.literals),
            weights=weights,
            build=build,
            costs=costs,
            method=method,
            entry=entry,
            cache_before=cache_before,
            cache_after=self.cache.state(),
            written_entry=written_entry,
            header_bits=header_bits,
            total_bits=total_bits,
            words=words,
        )
        self.block_count += 1
        return result


def encode(beats, mode=7):
    encoder = Encoder()
    words = []
    results = []
    for index, block in enumerate(frame_blocks(beats)):
        block_mode = mode if isinstance(mode, int) else mode[index]
        result = encoder.encode_block(block, block_mode)
        for position, word in enumerate(result.words):
            words.append((word, position == len(result.words) - 1))
        results.append(result)
    return Encoding(words, results)


def announce_ends(beats):
    announced = []
    for index, beat in enumerate(beats):
        end_next = index + 1 < len(beats) and beats[index + 1].end
        announced.append(Beat(beat.data, beat.half, beat.end, end_next, beat.page))
    return announced


def beats_from_literals(literals, page=False, end=True, high_fill=0):
    beats = []
    for index in range(0, len(literals), 2):
        low = literals[index]
        if index + 1 < len(literals):
            beats.append(Beat(low | (literals[index + 1] << 8)))
        else:
            beats.append(Beat(low | (high_fill << 8), half=True))
    if page:
        beats[0] = Beat(beats[0].data, beats[0].half, beats[0].end, False, True)
    if end:
        last = beats[-1]
        beats[-1] = Beat(last.data, last.half, True, False, last.page)
    elif beats[-1].half:
        raise ValueError("an odd block needs lit_end")
    return beats


# Builder schedule estimate

LOAD_WORDS = 256
LOAD_PIPELINE = 4
TREE_PIPELINE = 3
CHILD_COUNTS_PER_WORD = 16
LENGTH_PIPELINE = 4
FINAL_SYMBOLS_PER_CYCLE = 2
FINAL_PIPELINE = 6
EXPANSION_PIPELINE = 2
CHOICE_CYCLES = 2

WINDOWS = {
    "load": (0, 260),
    "cached expansion": (260, 390),
    "tree": (260, 650),
    "depths and limit": (650, 720),
    "final pass": (720, 860),
    "choice": (860, 870),
}


def schedule(build):
    steps = {}
    load_end = LOAD_WORDS + LOAD_PIPELINE
    steps["load"] = (0, load_end)
    steps["cached expansion"] = (load_end, load_end + SYMBOLS // FINAL_SYMBOLS_PER_CYCLE + EXPANSION_PIPELINE)

    # Take one leaf a cycle, or one cycle for a merge of two internal nodes
    tree_cycles = sum(max(1, leaves) for leaves in build.merges) + TREE_PIPELINE
    tree_end = load_end + tree_cycles
    steps["tree"] = (load_end, tree_end)

    # Walk the internal-node child counts level by level, then limit
    internal = len(build.merges)
    levels = max(d for d in range(MAX_DEPTH + 1) if build.tree_depths[d])
    length_cycles = -(-internal // CHILD_COUNTS_PER_WORD) + levels + build.limit_steps + LENGTH_PIPELINE
    lengths_end = tree_end + length_cycles
    steps["depths and limit"] = (tree_end, lengths_end)

    final_end = lengths_end + SYMBOLS // FINAL_SYMBOLS_PER_CYCLE + FINAL_PIPELINE
    steps["final pass"] = (lengths_end, final_end)
    steps["choice"] = (final_end, final_end + CHOICE_CYCLES)
    return steps


def schedule_violations(steps):
    return [name for name, (_, end) in steps.items() if end > WINDOWS[name][1]]


def read_beats(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            value = int(line, 16)
            beats.append(Beat(value & 0xFFFF, bool(value >> 16 & 1), bool(value >> 17 & 1), bool(value >> 19 & 1), bool(value >> 18 & 1)))
    return beats


def main():
    import sys

    if len(sys.argv) not in (2, 3):
        sys.exit("usage: henc_model.py BEATS.hex [MODE] > WORDS.hex")
    mode = int(sys.argv[2]) if len(sys.argv) == 3 else 7
    for data, last in encode(read_beats(sys.argv[1]), mode).words:
        print(f"{int(last) << 32 | data:09x}")


if __name__ == "__main__":
    main()
