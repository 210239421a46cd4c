# Further-HENC stream decoder

from dataclasses import dataclass

ENTRIES = 8
LONGEST = 11
METHODS = ("stored", "cached", "patch", "full")


class DecodeError(Exception):
    pass


@dataclass
class DecodedBlock:
    method: str
    page: bool
    entry: object
    lengths: object
    literals: list
    header_bits: int
    words: int
    written: object = None


class BitReader:
    def __init__(self, words):
        self.words = words
        self.position = 0
        self.size = 32 * len(words)

    def bit(self):
        if self.position >= self.size:
            raise DecodeError(f"block ends inside a field at bit {self.position}")
        word = self.words[self.position >> 5]
        value = (word >> (self.position & 31)) & 1
        self.position += 1
        return value

    def field(self, width):
        value = 0
        for k in range(width):
            value |= self.bit() << k
        return value


class CanonicalDecoder:
    def __init__(self, lengths):
        if any(length > LONGEST for length in lengths):
            raise DecodeError("code length over 11")
        self.count = [0] * (LONGEST + 1)
        for length in lengths:
            if length:
                self.count[length] += 1
        self.symbols = sorted((length, symbol) for symbol, length in enumerate(lengths) if length)
        self.symbols = [symbol for _, symbol in self.symbols]
        if not self.symbols:
            raise DecodeError("table without codes")

        # Require a complete code, or the single one-bit code
        kraft = sum(self.count[length] << (LONGEST - length) for length in range(1, LONGEST + 1))
        if kraft > 1 << LONGEST:
            raise DecodeError("over-subscribed table")
        single = len(self.symbols) == 1 and self.count[1] == 1
        if kraft < 1 << LONGEST and not single:
            raise DecodeError("incomplete table")

    def symbol(self, reader):
        code = 0
        first = 0
        index = 0
        for length in range(1, LONGEST + 1):
            code |= reader.bit()
            count = self.count[length]
            if code - first < count:
                return self.symbols[index + code - first]
            index += count
            first = (first + count) << 1
            code <<= 1
        raise DecodeError("code not in table")


class Decoder:
    def __init__(self):
        self.valid = [False] * ENTRIES
        self.tables = [None] * ENTRIES
        self.last_use = [0] * ENTRIES
        self.time = 0
        self.blocks = 0

    def touch(self, entry):
        self.time += 1
        self.last_use[entry] = self.time

    def store(self, lengths):
        free = [entry for entry in range(ENTRIES) if not self.valid[entry]]
        if free:
            entry = free[0]
        else:
            entry = min(range(ENTRIES), key=lambda candidate: self.last_use[candidate])
        self.valid[entry] = True
        self.tables[entry] = list(lengths)
        self.touch(entry)
        return entry

    def valid_entry(self, entry, what):
        if not self.valid[entry]:
            raise DecodeError(f"{what} names invalid entry {entry}")
        return self.tables[entry]

    def block(self, words):
        reader = BitReader(words)
        method = METHODS[reader.field(2)]
        page = bool(reader.field(1))
        count = reader.field(11) + 1

        # Apply the page start
        if self.blocks == 0 and not page:
            raise DecodeError("first block after reset does not open a page")
        if page:
            self.valid = [False] * ENTRIES

        # Read the table
        entry = None
        lengths = None
        if method == "cached":
            entry = reader.field(3)
            lengths = self.valid_entry(entry, "cached block")
        elif method == "patch":
            entry = reader.field(3)
            base = self.valid_entry(entry, "patch block")
            changed = [reader.field(1) for _ in range(256)]
            lengths = list(base)
            for symbol in range(256):
                if changed[symbol]:
                    length = reader.field(4)
                    if length == base[symbol]:
                        raise DecodeError(f"patch marks symbol {symbol} with an unchanged length")
                    lengths[symbol] = length
        elif method == "full":
            lengths = [reader.field(4) for _ in range(256)]
        header_bits = reader.position

        # Read the literals
        literals = []
        if method == "stored":
            for _ in range(count):
                literals.append(reader.field(8))
        else:
            table = CanonicalDecoder(lengths)
            for _ in range(count):
                literals.append(table.symbol(reader))

        # Check the padding
        if (reader.size - reader.position) >= 32:
            raise DecodeError("block has a word after its last bit")
        while reader.position < reader.size:
            if reader.bit():
                raise DecodeError("padding bit is not zero")

        # Update the cache mirror
        written = None
        if method == "cached":
            self.touch(entry)
        elif method in ("patch", "full"):
            written = self.store(lengths)
        self.blocks += 1
        return DecodedBlock(method, page, entry, lengths, literals, header_bits, len(words), written)


def split_blocks(words):
    blocks = []
    current = []
    for data, last in words:
        if not 0 <= data <= 0xFFFFFFFF:
            raise DecodeError("word wider than 32 bits")
        current.append(data)
        if last:
            blocks.append(current)
            current = []
    if current:
        raise DecodeError("stream ends without out_last")
    return blocks


def decode(words):
    decoder = Decoder()
    return [decoder.block(block) for block in split_blocks(words)]


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            value = int(line, 16)
            words.append((value & 0xFFFFFFFF, bool(value >> 32)))
    return words


def main():
    import sys

    if len(sys.argv) != 2:
        sys.exit("usage: henc_decoder.py WORDS.hex")
    for index, block in enumerate(decode(read_words(sys.argv[1]))):
        entry = "" if block.entry is None else f" entry {block.entry}"
        page = " page" if block.page else ""
        print(f"block {index}: {block.method}{entry}{page}, {len(block.literals)} literals, {block.words} words")


if __name__ == "__main__":
    main()
