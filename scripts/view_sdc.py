#!/usr/bin/env python3
"""Hand-off SDC of one mode and corner, with the clock arrivals as numbers."""

import argparse
import re
import sys
from pathlib import Path

OUTSIDE_WORDS = ("source", "at_mean_arrival", "mean_clock_arrival", "{*}")
NUMBER = r"-?\d+(?:\.\d+)?"


def read_arrivals(path, corner):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 6 or fields[0] != corner:
            continue
        _, clock, mean, early, late, pin = fields
        arrivals[clock] = {"mean": float(mean), "early": float(early), "late": float(late), "pin": pin}
    if not arrivals:
        sys.exit(f"view sdc: no arrivals for {corner} in {path}")
    return arrivals


def evaluate(text, values):
    # Only a number, a variable, or [expr {FACTOR * $variable}] stands here.
    text = text.strip()
    if re.fullmatch(NUMBER, text):
        return float(text)
    match = re.fullmatch(r"\$(\w+)", text)
    if match and match.group(1) in values:
        return values[match.group(1)]
    match = re.fullmatch(r"\[expr \{(" + NUMBER + r") \* \$(\w+)\}\]", text)
    if match and match.group(2) in values:
        return float(match.group(1)) * values[match.group(2)]
    raise ValueError(f"cannot resolve {text}")


def note(clock, corner, arrival):
    # The sign-off counts a port delay from the register nearest the mean,
    # whose arrival the timer takes late for a maximum delay and early for a
    # minimum one, so both are added to reproduce its figures.
    return [
        f"# Arrival of {clock} at {corner}",
        f"# {clock} reaches its registers {arrival['mean']:.4f} ns after its edge on average at",
        f"# this layout. The port delays on {clock} count from the register nearest that",
        f"# mean ({arrival['pin']}), at its late arrival",
        f"# of {arrival['late']:.4f} ns for a maximum delay and its early arrival of {arrival['early']:.4f} ns",
        "# for a minimum delay. Each delay below is the budget plus that arrival at an",
        "# input, and the budget less that arrival at an output.",
    ]


def convert(sdc, source, corner, arrivals):
    values = {}
    clocks = {}
    out = []
    header = True
    for number, line in enumerate(sdc.splitlines(), 1):
        stripped = line.strip()

        if number == 1:
            out.append(line)
            out.append(f"# Written by scripts/view_sdc.py from {source} for {corner}")
            continue

        # Drop the generator line of a written source, which the line above replaces
        header = header and stripped.startswith("#")
        if header and stripped.startswith("# Written by"):
            continue

        # Drop the sign-off's procedures and keep their value
        if re.fullmatch(r"source\s+\S*sdc\.tcl", stripped):
            continue
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", stripped)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                raise ValueError(f"line {number}: no arrival of {clock} at {corner}")
            clocks[variable] = clock
            arrival = arrivals[clock]
            out.extend(note(clock, corner, arrival))
            continue

        # Remember plain values
        match = re.fullmatch(r"set (\w+) (.+)", stripped)
        if match:
            try:
                values[match.group(1)] = evaluate(match.group(2), values)
            except ValueError:
                pass

        # Resolve the port delays
        match = re.fullmatch(r"(set_(?:input|output)_delay) \{\*\}\$(\w+) -(max|min) (\$\w+|" + NUMBER +
                             r"|\[expr \{[^}]*\}\]) (.+)", stripped)
        if match:
            command, variable, side, budget, ports = match.groups()
            if variable not in clocks:
                raise ValueError(f"line {number}: {variable} is no clock arrival")
            clock = clocks[variable]
            arrival = arrivals[clock]
            shift = arrival["late" if side == "max" else "early"]
            delay = evaluate(budget, values)
            delay = delay + shift if command == "set_input_delay" else delay - shift
            out.append(f"{command} -clock {clock} -{side} {delay:.4f} {ports}")
            continue

        if any(word in stripped for word in OUTSIDE_WORDS) and not stripped.startswith("#"):
            raise ValueError(f"line {number}: not resolved: {stripped}")
        out.append(line)
    text = "\n".join(out) + "\n"
    return re.sub(r"\n{3,}", "\n\n", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("arrivals")
    parser.add_argument("corner")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        text = convert(Path(args.sdc).read_text(), args.sdc, args.corner, read_arrivals(args.arrivals, args.corner))
    except ValueError as error:
        sys.exit(f"view sdc: {args.sdc}: {error}")
    Path(args.output).write_text(text)
    print(f"view sdc: {args.output} written from {args.sdc} at {args.corner}")


if __name__ == "__main__":
    main()
