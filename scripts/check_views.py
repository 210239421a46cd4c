#!/usr/bin/env python3
"""Checks of the hand-off constraints and timing views."""

import argparse
import re
import sys
from pathlib import Path

OUTSIDE = re.compile(r"\bsource\b|at_mean_arrival|mean_clock_arrival|sdc\.tcl|\{\*\}")
DELAY = re.compile(r"^set_(input|output)_delay\b")
NUMERIC_DELAY = re.compile(r"^set_(input|output)_delay -clock \w+ -(max|min) -?\d+(\.\d+)? \S")


def check_sdc(paths):
    failed = False
    for path in paths:
        delays = 0
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if OUTSIDE.search(text):
                print(f"views: {path}:{number}: reaches outside the file: {text}")
                failed = True
            if DELAY.match(text):
                delays += 1
                if not NUMERIC_DELAY.match(text):
                    print(f"views: {path}:{number}: port delay is not a number: {text}")
                    failed = True
        if not delays:
            print(f"views: {path}: no port delay")
            failed = True
        print(f"views: {path} read, {delays} port delays")
    return failed


def read_delays(path):
    # {(pin, related pin, timing type, group, table): smallest value}
    delays = {}
    pin = related = kind = None
    groups = {}
    table = None
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)', text)
        if match:
            pin = match.group(1)
            groups = {}
            continue
        match = re.match(r'related_pin : "?([^";]+)"?;', text)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"timing_type : (\w+);", text)
        if match:
            kind = match.group(1)
            key = (pin, related, kind)
            groups[key] = groups.get(key, -1) + 1
            continue
        match = re.match(r"(cell_rise|cell_fall)\(", text)
        if match:
            table = match.group(1)
            continue
        match = re.match(r'values\("([^"]+)"', text)
        if match and table:
            values = [float(value) for value in match.group(1).split(",")]
            key = (pin, related, kind)
            delays[(pin, related, kind, groups[key], table)] = min(values)
            table = None
    return delays


def check_libs(slow, typical, fast):
    failed = False
    corners = [read_delays(path) for path in (slow, typical, fast)]
    arcs = set(corners[0])
    if not arcs:
        print(f"views: no delay arcs in {slow}")
        return True
    for path, delays in zip((typical, fast), corners[1:]):
        if set(delays) != arcs:
            print(f"views: {path} has other delay arcs than {slow}")
            failed = True
    ordered = 0
    for arc in sorted(arcs & set(corners[1]) & set(corners[2])):
        values = [delays[arc] for delays in corners]
        if values[0] > values[1] > values[2]:
            ordered += 1
        else:
            print(f"views: {'/'.join(str(word) for word in arc)} not slow > typical > fast: {values}")
            failed = True
    print(f"views: {ordered} of {len(arcs)} delay arcs are slowest in {slow} and fastest in {fast}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs="+", default=[])
    parser.add_argument("--libs", nargs=3, metavar=("SLOW", "TYPICAL", "FAST"))
    args = parser.parse_args()
    failed = check_sdc(args.sdc) if args.sdc else False
    if args.libs:
        failed |= check_libs(*args.libs)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
