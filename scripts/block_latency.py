#!/usr/bin/env python3
"""Header latency by block size from a testbench log."""

import argparse
import re
import sys

BLOCK = re.compile(r"^block (\d+): (\d+) literals, .* header after (-?\d+) cycles$")
FULL_BLOCK = 2048


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of one testbench run")
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        sys.exit(f"block latency: {error}")
    if "BENCH PASS" not in lines:
        sys.exit(f"block latency: {args.log} has no passing verdict")

    # Split the blocks into short and full ones
    largest = {"short": None, "full": None}
    count = {"short": 0, "full": 0}
    for line in lines:
        if not line.startswith("block "):
            continue
        match = BLOCK.match(line)
        if not match:
            sys.exit(f"block latency: cannot read '{line}'")
        literals, latency = int(match.group(2)), int(match.group(3))
        kind = "full" if literals == FULL_BLOCK else "short"
        count[kind] += 1
        if largest[kind] is None or latency > largest[kind]:
            largest[kind] = latency

    if count["short"] == 0:
        sys.exit(f"block latency: no short block in {args.log}")
    for kind in ("short", "full"):
        if count[kind]:
            print(f"FIGURE {kind}_block_header_latency {largest[kind]} ({count[kind]} blocks)")


if __name__ == "__main__":
    main()
