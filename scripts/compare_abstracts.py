#!/usr/bin/env python3
"""Abstract comparison with a reference summary."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

GENERATOR = "scripts/compare_abstracts.py"


class LefError(Exception):
    pass


def tokens(path):
    """Yield (line number, token) with comments removed and quoted strings kept whole."""
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                yield number, token


class Reader:
    def __init__(self, path):
        self.path = path
        self.stream = list(tokens(path))
        self.position = 0
        self.units = None
        self.start = None

    def line(self):
        if self.position < len(self.stream):
            return self.stream[self.position][0]
        return self.stream[-1][0] if self.stream else 0

    def fail(self, message):
        raise LefError(f"{self.path}:{self.start or self.line()}: {message}")

    def next(self):
        if self.position >= len(self.stream):
            raise LefError(f"{self.path}:{self.line()}: file ends inside a statement")
        token = self.stream[self.position][1]
        self.position += 1
        return token

    def peek(self):
        return self.stream[self.position][1] if self.position < len(self.stream) else None

    def statement(self):
        """Tokens up to the closing semicolon."""
        self.start = self.line()
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def expect_end(self, name):
        words = self.statement_until_line()
        if words != ["END", name]:
            self.fail(f"expected END {name}, found {' '.join(words)}")

    def statement_until_line(self):
        """An END statement, which has no semicolon and stands on its own line."""
        line = self.start = self.line()
        words = []
        while self.position < len(self.stream) and self.stream[self.position][0] == line:
            words.append(self.next())
        return words

    def coordinate(self, text):
        try:
            value = Decimal(text) * self.units
        except (InvalidOperation, TypeError):
            self.fail(f"{text} is not a number")
        if value != value.to_integral_value():
            self.fail(f"{text} is off the database grid of {self.units} a micron")
        return int(value)


def micron(value, units):
    return format((Decimal(value) / Decimal(units)).normalize(), "f")


def rect(reader, words):
    if words and words[0] == "MASK":
        reader.fail("RECT with a MASK is not read by this check")
    if len(words) != 4:
        reader.fail(f"RECT needs four coordinates, not {' '.join(words)}")
    x1, y1, x2, y2 = (reader.coordinate(word) for word in words)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def shapes(reader, owner):
    """LAYER and RECT statements up to END, as a list of (layer, rect)."""
    found = []
    layer = None
    while True:
        if reader.peek() == "END":
            words = reader.statement_until_line()
            if words != ["END"]:
                reader.fail(f"expected END of {owner}, found {' '.join(words)}")
            return found
        words = reader.statement()
        if not words:
            reader.fail(f"empty statement in {owner}")
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                reader.fail(f"RECT before any LAYER in {owner}")
            found.append((layer, rect(reader, words[1:])))
        else:
            reader.fail(f"statement not read in {owner}: {' '.join(words)}")


def read_lef(path):
    reader = Reader(path)
    abstract = {"version": None, "units": None, "macro": None, "pins": [], "obs": [], "antenna": 0}
    macros = 0
    while reader.peek() is not None:
        keyword = reader.peek()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            words = reader.statement()
            if len(words) != 2:
                reader.fail(f"statement not read: {' '.join(words)}")
            if keyword == "VERSION":
                abstract["version"] = words[1]
        elif keyword == "UNITS":
            reader.next()
            words = reader.statement()
            if words[:2] != ["DATABASE", "MICRONS"] or len(words) != 3:
                reader.fail(f"statement not read in UNITS: {' '.join(words)}")
            reader.units = abstract["units"] = int(words[2])
            reader.expect_end("UNITS")
        elif keyword == "MACRO":
            if reader.units is None:
                reader.fail("MACRO before UNITS")
            macros += 1
            read_macro(reader, abstract)
        elif keyword == "END":
            words = reader.statement_until_line()
            if words != ["END", "LIBRARY"]:
                reader.fail(f"statement not read: {' '.join(words)}")
        else:
            reader.fail(f"statement not read: {' '.join(reader.statement())}")
    if macros != 1:
        raise LefError(f"{path}: {macros} macros, the abstract must hold exactly one")
    return abstract


def read_macro(reader, abstract):
    reader.next()
    name = reader.next()
    macro = abstract["macro"] = {"name": name, "class": None, "foreign": None, "origin": "0 0",
                                 "size": None, "symmetry": None, "site": None}
    pins = abstract["pins"]
    while True:
        keyword = reader.peek()
        if keyword == "END":
            reader.expect_end(name)
            break
        if keyword == "PIN":
            pins.append(read_pin(reader, abstract))
            continue
        if keyword == "OBS":
            reader.next()
            abstract["obs"].extend(shapes(reader, "OBS"))
            continue
        words = reader.statement()
        if not words:
            reader.fail(f"empty statement in MACRO {name}")
        if words[0] == "CLASS" and len(words) in (2, 3):
            macro["class"] = " ".join(words[1:])
        elif words[0] == "FOREIGN" and len(words) in (2, 4, 5):
            values = words[1:2] + [micron(reader.coordinate(word), reader.units) for word in words[2:4]] + words[4:]
            macro["foreign"] = " ".join(values)
        elif words[0] == "ORIGIN" and len(words) == 3:
            macro["origin"] = " ".join(micron(reader.coordinate(word), reader.units) for word in words[1:])
        elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = " ".join(micron(reader.coordinate(word), reader.units) for word in (words[1], words[3]))
        elif words[0] == "SYMMETRY" and len(words) > 1:
            macro["symmetry"] = " ".join(sorted(words[1:]))
        elif words[0] == "SITE" and len(words) == 2:
            macro["site"] = words[1]
        else:
            reader.fail(f"statement not read in MACRO {name}: {' '.join(words)}")
    if macro["size"] is None:
        reader.fail(f"MACRO {name} has no SIZE")


def read_pin(reader, abstract):
    reader.next()
    name = reader.next()
    pin = {"name": name, "direction": "-", "use": "-", "shape": "-", "ports": []}
    while True:
        keyword = reader.peek()
        if keyword == "END":
            reader.expect_end(name)
            return pin
        if keyword == "PORT":
            reader.next()
            pin["ports"].append(shapes(reader, f"PORT of PIN {name}"))
            continue
        words = reader.statement()
        if not words:
            reader.fail(f"empty statement in PIN {name}")
        if words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
            pin[words[0].lower()] = words[1]
        elif words[0] == "DIRECTION" and words[1:] == ["OUTPUT", "TRISTATE"]:
            pin["direction"] = "OUTPUT_TRISTATE"
        elif words[0].startswith("ANTENNA") and len(words) >= 2:
            abstract["antenna"] += 1
        else:
            reader.fail(f"statement not read in PIN {name}: {' '.join(words)}")


def summary_lines(abstract):
    units = abstract["units"]
    macro = abstract["macro"]
    lines = [f"version {abstract['version']}", f"units {units}", f"macro {macro['name']}"]
    for field in ("class", "foreign", "origin", "size", "symmetry", "site"):
        if macro[field] is not None:
            lines.append(f"{field} {macro[field]}")
    for pin in abstract["pins"]:
        lines.append(f"pin {pin['name']} direction {pin['direction']} use {pin['use']} shape {pin['shape']}")
        for number, port in enumerate(pin["ports"], 1):
            for layer, box in sorted(port, key=lambda shape: (shape[0], shape[1])):
                lines.append(f"rect {pin['name']} {number} {layer} " + " ".join(micron(v, units) for v in box))
    for layer, box in sorted(abstract["obs"], key=lambda shape: (shape[0], shape[1])):
        lines.append(f"obs {layer} " + " ".join(micron(v, units) for v in box))
    return lines


def read_summary(path):
    """The header and records of a reference summary."""
    header = []
    lines = []
    pins = set()
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            words = line.split()
            if line.startswith("#"):
                header.append(line.rstrip("\n"))
                continue
            if not words:
                continue
            fits = (
                (words[0] in ("version", "units", "macro", "class", "foreign", "origin", "size", "symmetry", "site")
                 and len(words) > 1)
                or (words[0] == "pin" and len(words) == 8)
                or (words[0] == "rect" and len(words) == 8 and words[1] in pins)
                or (words[0] == "obs" and len(words) == 6)
            )
            if not fits:
                raise LefError(f"{path}:{number}: line not read: {line.strip()}")
            if words[0] == "pin":
                pins.add(words[1])
            lines.append(line.strip())
    if not header or not header[0].startswith(f"# Generated by {GENERATOR}"):
        raise LefError(f"{path}: not a summary written by {GENERATOR}")
    return header, records(lines)


def records(lines):
    """The same records as read_summary, from summary lines in memory."""
    fields = {}
    pins = []
    pin_records = {}
    rects = {}
    obs = Counter()
    for line in lines:
        words = line.split()
        if words[0] == "pin":
            pins.append(words[1])
            pin_records[words[1]] = " ".join(words[2:])
        elif words[0] == "rect":
            rects.setdefault(words[1], Counter())[(words[2], words[3], " ".join(words[4:]))] += 1
        elif words[0] == "obs":
            obs[(words[1], " ".join(words[2:]))] += 1
        else:
            fields[words[0]] = " ".join(words[1:])
    return fields, pins, pin_records, rects, obs


def shape_text(shape):
    number, layer, box = shape
    return f"port {number} {layer} {box}"


def edge_order(pin_records, rects, size):
    """Signal pins by the die edge that their first shape touches, in order along it."""
    width, height = size
    order = {}
    for name, record in pin_records.items():
        if "use POWER" in record or "use GROUND" in record or name not in rects:
            continue
        x1, y1, x2, y2 = (float(value) for value in sorted(rects[name])[0][2].split())
        if x1 <= 0.0:
            side, place = "west", y1
        elif x2 >= width:
            side, place = "east", y1
        elif y1 <= 0.0:
            side, place = "south", x1
        elif y2 >= height:
            side, place = "north", x1
        else:
            side, place = "inside", x1
        order.setdefault(side, []).append((place, name))
    return {side: [name for _, name in sorted(places)] for side, places in order.items()}


def compare(reference, new):
    """Differences between the reference records and those of the new abstract."""
    fields, pins, pin_records, rects, obs = reference
    new_fields, new_pins, new_pin_records, new_rects, new_obs = new
    found = []
    for field in sorted(set(fields) | set(new_fields)):
        if fields.get(field) != new_fields.get(field):
            found.append(f"{field}: {fields.get(field, 'none')} in the reference, {new_fields.get(field, 'none')} now")

    for name in pins:
        if name not in new_pin_records:
            found.append(f"pin {name}: missing")
    for name in new_pins:
        if name not in pin_records:
            found.append(f"pin {name}: not in the reference")
    common = [name for name in pins if name in new_pin_records]
    size = [float(value) for value in fields["size"].split()]
    old_order = edge_order(pin_records, rects, size)
    new_order = edge_order(new_pin_records, new_rects, size)
    for side in sorted(set(old_order) | set(new_order)):
        old, now = old_order.get(side, []), new_order.get(side, [])
        if old != now:
            place = next((index for index, (before, after) in enumerate(zip(old, now)) if before != after),
                         min(len(old), len(now)))
            found.append(f"pin order on the {side} edge: {old[place] if place < len(old) else 'none'} in the "
                         f"reference at place {place + 1}, {now[place] if place < len(now) else 'none'} now")
    for name in common:
        if pin_records[name] != new_pin_records[name]:
            found.append(f"pin {name}: {pin_records[name]} in the reference, {new_pin_records[name]} now")
        old, now = rects.get(name, Counter()), new_rects.get(name, Counter())
        for shape in sorted((old - now).elements()):
            found.append(f"pin {name}: lost {shape_text(shape)}")
        for shape in sorted((now - old).elements()):
            found.append(f"pin {name}: gained {shape_text(shape)}")

    layers = sorted({layer for layer, _ in obs} | {layer for layer, _ in new_obs})
    for layer in layers:
        old = Counter({shape: count for shape, count in obs.items() if shape[0] == layer})
        now = Counter({shape: count for shape, count in new_obs.items() if shape[0] == layer})
        if not now:
            found.append(f"obstruction {layer}: layer missing")
        elif not old:
            found.append(f"obstruction {layer}: layer not in the reference")
        for shape in sorted((old - now).elements()):
            found.append(f"obstruction {layer}: lost {shape[1]}")
        for shape in sorted((now - old).elements()):
            found.append(f"obstruction {layer}: gained {shape[1]}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract LEF of the block")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--reference", help="summary to compare the abstract with")
    group.add_argument("--write", help="summary to write from the abstract")
    parser.add_argument("--run", help="run that wrote the abstract, named in the summary's header")
    args = parser.parse_args()
    if args.write and not args.run:
        parser.error("--write needs --run")

    try:
        abstract = read_lef(args.lef)
        lines = summary_lines(abstract)
        pin_count = len(abstract["pins"])
        shape_count = sum(len(port) for pin in abstract["pins"] for port in pin["ports"])
        print(f"compare_abstracts: read {args.lef}: macro {abstract['macro']['name']}, size {abstract['macro']['size']}, "
              f"{pin_count} pins with {shape_count} rectangles, {len(abstract['obs'])} obstruction rectangles on "
              f"{len({layer for layer, _ in abstract['obs']})} layers")
        print(f"compare_abstracts: {abstract['antenna']} antenna statements read and not compared, "
              "because they follow the routing inside the block")

        # Write the reference summary
        if args.write:
            with open(args.write, "w") as out:
                out.write(f"# Generated by {GENERATOR} from the abstract LEF of {args.run}; "
                          "regenerate it, never edit it\n")
                out.write("\n".join(lines) + "\n")
            print(f"compare_abstracts: wrote {args.write}, {len(lines)} records")
            return 0

        # Compare with the reference summary
        header, reference = read_summary(args.reference)
        print(f"compare_abstracts: reference {args.reference}: {header[0].lstrip('# ')}")
    except (OSError, LefError) as error:
        print(f"compare_abstracts: FAIL, {error}")
        return 2
    found = compare(reference, records(lines))
    for difference in found:
        print(f"compare_abstracts: differs: {difference}")
    if found:
        print(f"compare_abstracts: FAIL, {len(found)} differences from the reference")
        return 1
    layers = len({layer for layer, _ in reference[4]})
    print(f"compare_abstracts: PASS, size, origin, {pin_count} pins and the obstructions on {layers} layers "
          "equal the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
