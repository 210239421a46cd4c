# Further-HENC reference model tests

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
from henc_decoder import DecodeError, decode, read_words  # noqa: E402
from henc_model import (  # noqa: E402
    CACHED,
    FULL,
    METHOD_NAMES,
    PATCH,
    STORED,
    WINDOWS,
    Beat,
    Costs,
    announce_ends,
    beats_from_literals,
    build_table,
    canonical_codes,
    choose,
    encode,
    limit_depths,
    read_beats,
    schedule,
    schedule_violations,
)


def round_trip(beats, mode=7):
    encoding = encode(beats, mode)
    decoded = decode(encoding.words)
    assert [block.literals for block in decoded] == [block.literals for block in encoding.blocks]
    assert [block.method for block in decoded] == [block.method_name for block in encoding.blocks]
    for block, result in zip(decoded, encoding.blocks):
        assert block.page == result.page
        assert block.entry == result.entry
        assert block.written == result.written_entry
        assert block.words == len(result.words)
        assert block.header_bits == result.header_bits
    return encoding, decoded


def bits_of(words):
    return [(word >> k) & 1 for word in words for k in range(32)]


def kraft(lengths):
    return sum(2 ** (11 - length) for length in lengths if length)


# Hand-worked vectors

def test_stored_single_literal_word():
    encoding, _ = round_trip([Beat(0x41, half=True, end=True)])
    assert encoding.words == [(0x41 << 14 | 1 << 2, True)]


def test_full_then_cached_single_symbol_words():
    beats = beats_from_literals([0x41] * 2048) + beats_from_literals([0x41] * 2048)
    encoding, _ = round_trip(beats)
    first = [word for word, _ in encoding.words[:97]]
    assert encoding.words[96][1] and not any(last for _, last in encoding.words[:96])
    assert first[0] == 0x3 | 1 << 2 | 2047 << 3
    assert first[8] == 1 << (14 + 4 * 0x41 - 256)
    assert all(word == 0 for index, word in enumerate(first) if index not in (0, 8))

    # Cached block: 17 header bits and 2,048 zero codes
    second = [word for word, _ in encoding.words[97:]]
    assert len(second) == (17 + 2048 + 31) // 32
    assert second[0] == 0x1 | 2047 << 3
    assert not any(second[1:])


def test_codes_are_sent_msb_first():
    literals = []
    for index in range(1024):
        literals += [0x41, 0x42 if index % 2 == 0 else 0x43]
    encoding, _ = round_trip(beats_from_literals(literals))
    block = encoding.blocks[0]
    assert block.method == FULL
    assert (block.new_lengths[0x41], block.new_lengths[0x42], block.new_lengths[0x43]) == (1, 2, 2)
    bits = bits_of(block.words)
    assert bits[1038:1044] == [0, 1, 0, 0, 1, 1]
    assert block.total_bits == 1038 + 1024 * 1 + 1024 * 2


def test_canonical_codes_by_formula():
    lengths = [0] * 256
    lengths[ord("a")] = 2
    lengths[ord("b")] = 1
    lengths[ord("c")] = 3
    lengths[ord("d")] = 3
    codes = canonical_codes(lengths)
    assert (codes[ord("b")], codes[ord("a")], codes[ord("c")], codes[ord("d")]) == (0b0, 0b10, 0b110, 0b111)


def test_builder_prefers_leaves_on_equal_weights():
    weights = [0] * 256
    weights[9], weights[3], weights[5] = 2, 1, 1
    build = build_table(weights)
    assert build.ranks == [3, 5, 9]
    assert build.merges == [2, 1]
    assert (build.lengths[3], build.lengths[5], build.lengths[9]) == (2, 2, 1)


def test_builder_lengths_follow_rank():
    weights = [0] * 256
    for symbol in (7, 2, 200, 100):
        weights[symbol] = 5
    build = build_table(weights)
    assert build.ranks == [2, 7, 100, 200]
    assert [build.lengths[s] for s in (2, 7, 100, 200)] == [2, 2, 2, 2]


def test_limit_on_a_worked_chain():
    depths = [0] * 15
    for depth in range(1, 13):
        depths[depth] = 1
    depths[13] = 2
    limited, _ = limit_depths(depths)
    assert limited == [0, 1, 1, 1, 1, 1, 1, 1, 1, 0, 2, 4, 0, 0, 0]


def test_costs_of_a_small_block():
    beats = beats_from_literals([0x41] * 2048) + [Beat(0x4241), Beat(0x4341, end=True)]
    encoding, _ = round_trip(announce_ends(beats))
    costs = encoding.blocks[1].costs
    assert costs.stored == 14 + 8 * 4
    assert costs.cached == {}
    assert costs.patch_base == 0 and costs.patch_changes == 2
    assert costs.full == 14 + 1024 + 4 * 1 + 1 * 2 + 1 * 2
    assert costs.patch == 17 + 256 + 4 * 2 + 4 * 1 + 1 * 2 + 1 * 2
    assert encoding.blocks[1].method == STORED


# Framing

def test_first_block_opens_a_page():
    encoding, decoded = round_trip(beats_from_literals([1, 2, 3]) + beats_from_literals([1, 2, 3]))
    assert [block.page for block in encoding.blocks] == [True, False]
    assert decoded[0].page


def test_page_is_read_on_the_first_beat_only():
    literals = make_cases.draw(random.Random(1), make_cases.TEXT, 2048)
    plain = beats_from_literals(literals) + beats_from_literals(literals)
    noisy = list(plain)
    for index in range(1025, len(noisy)):
        beat = noisy[index]
        noisy[index] = Beat(beat.data, beat.half, beat.end, beat.end_next, True)
    assert encode(plain).words == encode(noisy).words
    assert encode(noisy).blocks[1].method == CACHED


def test_block_ends_at_the_beat_count():
    beats = [Beat(0x0101)] * 1024 + [Beat(0x0202, end=True)]
    encoding, _ = round_trip(announce_ends(beats))
    assert [len(block.literals) for block in encoding.blocks] == [2048, 2]
    beats = [Beat(0x0101)] * 1023 + [Beat(0x0101, end=True)] + [Beat(0x0202, end=True)]
    encoding, _ = round_trip(announce_ends(beats))
    assert [len(block.literals) for block in encoding.blocks] == [2048, 2]


def test_half_beat_is_sampled_and_its_high_byte_ignored():
    base = [Beat(0x6162)] * 10
    first = encode(base + [Beat(0x7063, half=True, end=True)])
    second = encode(base + [Beat(0x0063, half=True, end=True)])
    assert first.words == second.words
    block = first.blocks[0]
    assert len(block.literals) == 21 and block.literals[-1] == 0x63
    assert block.weights.samples[0x63] == 1 and block.weights.seen[0x70] == 0


def test_half_beat_without_end_is_rejected():
    with pytest.raises(ValueError):
        encode([Beat(0x0001, half=True), Beat(0x0001, end=True)])
    with pytest.raises(ValueError):
        encode([Beat(0x0001)] * 1023 + [Beat(0x0001, half=True)])


def test_odd_blocks_end_with_half_beats():
    rng = random.Random(3)
    beats = []
    for count in (1, 3, 2047, 999, 5):
        beats += beats_from_literals(make_cases.draw(rng, make_cases.TEXT, count), high_fill=rng.randrange(256))
    encoding, _ = round_trip(announce_ends(beats))
    assert [len(block.literals) for block in encoding.blocks] == [1, 3, 2047, 999, 5]


# Methods, cache and choice

def test_single_symbol_blocks():
    beats = beats_from_literals([0x30] * 2000) + beats_from_literals([0x30] * 7) + beats_from_literals([0x31] * 1500)
    encoding, _ = round_trip(announce_ends(beats))
    first, second, third = encoding.blocks
    assert first.method == FULL and first.new_lengths[0x30] == 1 and sum(map(bool, first.new_lengths)) == 1
    assert bits_of(first.words)[1038:first.total_bits] == [0] * 2000
    assert second.method == CACHED and second.entry == 0
    assert third.method == PATCH and third.entry == 0 and third.costs.patch_changes == 2


def test_every_method_is_reached_in_the_workload():
    beats, _, encoding = make_cases.generate("workload")
    assert {block.method for block in encoding.blocks} == {STORED, CACHED, PATCH, FULL}
    round_trip(beats)


def test_page_start_on_every_block():
    _, _, encoding = make_cases.generate("pages")
    assert all(block.method in (FULL, STORED) for block in encoding.blocks)


def test_page_start_behind_a_patch_block():
    _, _, encoding = make_cases.generate("patch_page")
    assert encoding.blocks[1].method == PATCH
    assert encoding.blocks[2].page and not any(encoding.blocks[2].cache_before.valid)
    assert encoding.blocks[2].method == FULL and encoding.blocks[2].written_entry == 0


def test_deep_tree_is_limited():
    _, _, encoding = make_cases.generate("deep_limit")
    for block in encoding.blocks:
        assert max(block.new_lengths) <= 11
        assert kraft(block.new_lengths) == 2048
    assert max(d for d, count in enumerate(encoding.blocks[0].build.tree_depths) if count) == 13


def test_neighbouring_symbols_are_counted_exactly():
    beats, _, encoding = make_cases.generate("neighbours")
    position = 0
    for block in encoding.blocks:
        lows = [beat.data & 0xFF for beat in beats[position:position + block.beats]]
        position += block.beats
        for symbol in (0x64, 0x65):
            assert block.weights.samples[symbol] == lows.count(symbol)


def test_cached_win_with_lengths_one_to_eleven():
    _, _, encoding = make_cases.generate("cached_lengths")
    block = encoding.blocks[2]
    assert block.method == CACHED
    table = block.cache_before.tables[block.entry]
    assert sorted({table[s] for s in block.literals}) == list(range(1, 12))


def test_lru_replacement():
    beats, _, encoding = make_cases.generate("lru_replace")
    round_trip(beats)
    ninth = encoding.blocks[9]
    assert ninth.cache_before.order[:2] == (1, 2) and ninth.written_entry == 1


def test_patch_base_is_fewest_changes_then_lowest_entry():
    rng = random.Random(8)
    text = make_cases.draw(rng, make_cases.TEXT, 2048)
    digits = make_cases.draw(rng, make_cases.TEXT_DIGITS, 2048)
    beats = beats_from_literals(text) + beats_from_literals(digits) + beats_from_literals(text + [])
    encoding = encode(announce_ends(beats), [7, 6, 6])
    assert [block.method for block in encoding.blocks] == [FULL, PATCH, PATCH]
    third = encoding.blocks[2]
    tables = third.cache_before.tables
    changes = [sum(a != b for a, b in zip(table, third.new_lengths)) for table in tables if table]
    assert third.costs.patch_changes == min(changes)
    assert third.entry == changes.index(min(changes))


def test_equal_tables_tie_on_the_lowest_entry():
    rng = random.Random(9)
    text = make_cases.draw(rng, make_cases.TEXT, 2048)
    digits = make_cases.draw(rng, make_cases.TEXT_DIGITS, 2048)
    beats = announce_ends(beats_from_literals(text) * 3 + beats_from_literals(digits))
    encoding = encode(beats, [7, 6, 7, 6])
    second, third, fourth = encoding.blocks[1:]
    assert second.method == PATCH and second.costs.patch_changes == 0 and second.written_entry == 1
    assert third.costs.cached[0] == third.costs.cached[1]
    assert third.method == CACHED and third.entry == 0

    # Break a tie of change counts on the lowest entry, not the most recent
    assert fourth.cache_before.order[-1] == 0
    assert fourth.method == PATCH and fourth.entry == 0


def test_ties_in_the_stream():
    _, _, encoding = make_cases.generate("ties")
    assert encoding.blocks[1].costs.cached[0] == encoding.blocks[1].costs.stored
    assert encoding.blocks[1].method == CACHED


def costs(cached=None, patch=None, full=100, stored=100):
    return Costs(stored, cached or {}, patch, 0 if patch is not None else None, 0, full)


@pytest.mark.parametrize(
    "candidate, mode, expected",
    [
        (costs(cached={2: 50, 1: 50}, patch=50, full=50, stored=50), 7, (CACHED, 1)),
        (costs(cached={3: 50}, patch=50, full=50, stored=50), 6, (PATCH, 0)),
        (costs(patch=50, full=50, stored=50), 7, (PATCH, 0)),
        (costs(full=50, stored=50), 7, (FULL, None)),
        (costs(cached={0: 50}, full=50, stored=50), 4, (FULL, None)),
        (costs(cached={0: 50}, patch=50, full=50, stored=50), 0, (STORED, None)),
        (costs(cached={0: 51}, patch=50, full=49, stored=50), 7, (FULL, None)),
        (costs(cached={0: 49, 5: 48}, patch=50, full=49, stored=50), 1, (CACHED, 5)),
        (costs(cached={0: 60}, patch=55, full=40, stored=50), 3, (STORED, None)),
    ],
)
def test_choice_order(candidate, mode, expected):
    assert choose(candidate, mode) == expected


@pytest.mark.parametrize("mode", range(8))
def test_mode_masks(mode):
    beats, _, _ = make_cases.generate("mixed")
    encoding, _ = round_trip(beats, mode)
    for block in encoding.blocks:
        allowed = {STORED}
        allowed |= {CACHED} if mode & 1 else set()
        allowed |= {PATCH} if mode & 2 else set()
        allowed |= {FULL} if mode & 4 else set()
        assert block.method in allowed


# Random streams

@pytest.mark.parametrize("seed", range(12))
def test_random_round_trip(seed):
    rng = random.Random(seed)
    beats = []
    for index in range(10):
        size = rng.choice([rng.randint(1, 6), rng.randint(1, 2048), 2048])
        alphabet = rng.sample(range(256), rng.randint(1, 256))
        distribution = make_cases.zipf(alphabet, rng.uniform(0.0, 3.0))
        literals = make_cases.draw(rng, distribution, size)
        end = index == 9 or size % 2 == 1 or rng.random() < 0.7
        beats += beats_from_literals(literals, page=rng.random() < 0.25, end=end)
    modes = [rng.randrange(8) for _ in range(len(beats))]
    encoding, _ = round_trip(announce_ends(beats), modes)
    for block in encoding.blocks:
        assert max(block.new_lengths) <= 11
        lengths = block.new_lengths
        assert kraft(lengths) == 2048 or sum(map(bool, lengths)) == 1


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_case_generates_and_decodes(name):
    beats, mode, encoding = make_cases.generate(name)
    round_trip(beats, mode)
    assert all(beat.end_next == (index + 1 < len(beats) and beats[index + 1].end) for index, beat in enumerate(beats))


CASE_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_committed_case_files(name):
    beats = read_beats(os.path.join(CASE_FOLDER, f"{name}.beats.hex"))
    words = read_words(os.path.join(CASE_FOLDER, f"{name}.words.hex"))
    assert not beats[0].end
    assert encode(beats, make_cases.case_mode(name)).words == words
    assert [len(block.literals) for block in decode(words)] == [len(block.literals) for block in encode(beats).blocks]


# Decoder checks

def sample_stream():
    rng = random.Random(4)
    text = make_cases.draw(rng, make_cases.TEXT, 600)
    return encode(announce_ends(beats_from_literals(text) + beats_from_literals(text)))


def test_decoder_rejects_nonzero_padding():
    words = list(sample_stream().words)
    data, last = words[-1]
    assert data >> 31 == 0
    words[-1] = (data | 1 << 31, last)
    with pytest.raises(DecodeError, match="padding"):
        decode(words)


def test_decoder_rejects_extra_and_missing_words():
    words = list(sample_stream().words)
    data, _ = words[-1]
    with pytest.raises(DecodeError, match="word after"):
        decode(words[:-1] + [(data, False), (0, True)])
    with pytest.raises(DecodeError, match="ends inside"):
        decode(words[:-2] + [(words[-2][0], True)])
    with pytest.raises(DecodeError, match="out_last"):
        decode(words[:-1] + [(data, False)])


def test_decoder_rejects_an_invalid_cached_entry():
    encoding = sample_stream()
    first = len(encoding.blocks[0].words)
    words = list(encoding.words)
    data, last = words[first]
    assert data & 3 == CACHED
    words[first] = (data | 5 << 14, last)
    with pytest.raises(DecodeError, match="invalid entry"):
        decode(words)


def test_decoder_rejects_a_first_block_without_page():
    words = list(sample_stream().words)
    words[0] = (words[0][0] & ~4, words[0][1])
    with pytest.raises(DecodeError, match="page"):
        decode(words)


def test_decoder_rejects_bad_tables():
    words = list(encode(beats_from_literals([0x41] * 2048)).words)
    bit = 14 + 4 * 0x41
    with_twelve = list(words)
    with_twelve[bit // 32] = (words[bit // 32][0] | 0xC << (bit % 32), False)
    with pytest.raises(DecodeError, match="over 11"):
        decode(with_twelve)
    bit = 14 + 4 * 0x41
    single_three = list(words)
    single_three[bit // 32] = (words[bit // 32][0] | 0x2 << (bit % 32), False)
    with pytest.raises(DecodeError, match="incomplete"):
        decode(single_three)
    bit = 14 + 4 * 0x42
    two_ones = list(words)
    two_ones[bit // 32] = (words[bit // 32][0] | 0x1 << (bit % 32), False)
    assert decode(two_ones)[0].literals == [0x41] * 2048
    bit = 14 + 4 * 0x43
    three_ones = list(two_ones)
    three_ones[bit // 32] = (two_ones[bit // 32][0] | 0x1 << (bit % 32), False)
    with pytest.raises(DecodeError, match="over-subscribed"):
        decode(three_ones)


def test_decoder_rejects_an_unchanged_patch_length():
    beats = beats_from_literals([0x41] * 2048) + beats_from_literals([0x42] * 2048)
    encoding = encode(announce_ends(beats))
    assert encoding.blocks[1].method == PATCH
    first = len(encoding.blocks[0].words)
    words = list(encoding.words)
    # Mark symbol 0x60 as changed, so that a code bit of 0 is read as its unchanged length
    bit = 17 + 0x60
    data, last = words[first + bit // 32]
    words[first + bit // 32] = (data | 1 << (bit % 32), last)
    with pytest.raises(DecodeError, match="unchanged"):
        decode(words)


# Schedule

def flat_block():
    literals = []
    for index in range(1024):
        literals += [index % 256, (index * 7) % 256]
    return encode(beats_from_literals(literals)).blocks[0]


def test_flat_block_fits_the_windows():
    block = flat_block()
    assert sum(1 for count in block.weights.samples if count) == 256
    steps = schedule(block.build)
    print("\nflat 256-symbol block: " + ", ".join(f"{name} {start}-{end}" for name, (start, end) in steps.items()))
    assert sum(max(1, leaves) for leaves in block.build.merges) == 383
    assert schedule_violations(steps) == []
    assert steps["choice"][1] <= WINDOWS["choice"][1] == 870


def test_flat_block_is_the_longest_tree():
    flat = schedule(flat_block().build)["tree"][1]
    rng = random.Random(6)
    for _ in range(40):
        literals = make_cases.draw(rng, make_cases.zipf(rng.sample(range(256), rng.randint(2, 256)), rng.uniform(0, 2)), 2048)
        block = encode(beats_from_literals(literals)).blocks[0]
        steps = schedule(block.build)
        assert steps["tree"][1] <= flat
        assert schedule_violations(steps) == []


def test_schedule_check_flags_an_overrun():
    steps = schedule(flat_block().build)
    steps["tree"] = (260, 651)
    assert schedule_violations(steps) == ["tree"]


def test_method_names_are_complete():
    assert sorted(METHOD_NAMES) == [STORED, CACHED, PATCH, FULL]
