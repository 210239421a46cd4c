#!/usr/bin/env python3
"""Edges at each SRAM clock pin against the free clock, from a sign-off run's activity."""

import argparse
import re
import sys
from pathlib import Path

ACTIVITY = re.compile(r'set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}')
PIN_CELL = re.compile(r"^(\S+)\.u_macro_(clk[01])_buffer\.X$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", help="output folder of a sign-off run with its power check")
    parser.add_argument("--clock-pin", default="clk_pin_buffer.A", help="pin whose activity is the free clock")
    args = parser.parse_args()
    path = Path(args.signoff_dir) / "activity" / "activity.tcl"
    if not path.is_file():
        sys.exit(f"sram clock activity: {path} is missing")

    # Read the toggle rate of every pin
    rates = {}
    with open(path) as handle:
        for line in handle:
            found = ACTIVITY.match(line)
            if found:
                rates[found.group(1)] = float(found.group(2))
    if rates.get(args.clock_pin, 0.0) <= 0.0:
        sys.exit(f"sram clock activity: no activity of the free clock at {args.clock_pin} in {path}")
    clock = rates[args.clock_pin]

    # Each SRAM clock pin is the output of its own pin cell
    pins = sorted((found.group(1), found.group(2), rate) for pin, rate in rates.items()
                  if (found := PIN_CELL.match(pin)))
    if not pins:
        sys.exit(f"sram clock activity: no SRAM clock pin cell in {path}")
    print(f"sram clock activity: {len(pins)} SRAM clock pins against the free clock, {clock:.5g} edges a second")
    print(f"{'instance':40} {'pin':5} {'share':>7}")
    for instance, pin, rate in pins:
        print(f"{instance:40} {pin:5} {rate / clock:7.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
