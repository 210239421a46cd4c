#!/usr/bin/env python3
"""Clock tree report: insertion delay and skew of each clock."""

import argparse
import math
import sys
from collections import defaultdict

HEADER = ["clock", "corner", "pin", "cell", "arrival_ns"]
CORNERS = ("slow", "fast")


def kind_of(cell):
    if cell.endswith(" idle"):
        return "idle"
    if "sram" in cell:
        return "sram"
    if "sdlclkp" in cell:
        return "gate"
    return "register"


def read_arrivals(path):
    faults = []
    arrivals = defaultdict(lambda: defaultdict(list))
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            sys.exit(f"clock tree report: {path}: header {header} is not {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                faults.append(f"line {number}: {len(fields)} fields")
                continue
            clock, corner, pin, cell, text = fields
            if corner not in CORNERS:
                faults.append(f"line {number}: unknown corner {corner}")
                continue

            # A tied-off port's clock pin may itself be tied off
            if text == "none" and kind_of(cell) == "idle":
                arrivals[(clock, corner)]["unclocked"].append((None, pin))
                continue
            try:
                time = float(text)
            except ValueError:
                faults.append(f"line {number}: {pin} has no arrival of {clock} ({text})")
                continue
            if not math.isfinite(time):
                faults.append(f"line {number}: {pin} has arrival {text}")
                continue
            arrivals[(clock, corner)][kind_of(cell)].append((time, pin))
    return arrivals, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", help="table written by flow/clock_report.tcl")
    parser.add_argument("--clocks", nargs="+", required=True)
    args = parser.parse_args()

    print(f"clock tree report: reading {args.arrivals}")
    arrivals, faults = read_arrivals(args.arrivals)

    print(f"{'clock':6} {'corner':6} {'registers':>9} {'gates':>5} {'SRAMs':>5} "
          f"{'min ns':>7} {'mean ns':>7} {'max ns':>7} {'skew ns':>7} {'SRAM ns':>15} {'idle':>5}")
    for clock in args.clocks:
        for corner in CORNERS:
            sinks = arrivals.get((clock, corner))
            if not sinks or not sinks["register"]:
                faults.append(f"{clock} at {corner}: no register has an arrival")
                continue
            registers = sorted(sinks["register"])
            srams = sorted(sinks["sram"])
            times = [time for time, _ in registers]
            low, high = times[0], times[-1]
            mean = sum(times) / len(times)
            skew = max(high, srams[-1][0] if srams else high) - min(low, srams[0][0] if srams else low)
            span = f"{srams[0][0]:.3f}..{srams[-1][0]:.3f}" if srams else "-"
            idle = len(sinks["idle"]) + len(sinks["unclocked"])
            print(f"{clock:6} {corner:6} {len(registers):9d} {len(sinks['gate']):5d} {len(srams):5d} "
                  f"{low:7.3f} {mean:7.3f} {high:7.3f} {skew:7.3f} {span:>15} {idle:5d}")

            # An SRAM outside the registers' arrivals is not balanced with them.
            for time, pin in srams:
                if time < low or time > high:
                    faults.append(f"{clock} at {corner}: {pin} at {time:.3f} ns lies outside "
                                  f"the registers' {low:.3f} to {high:.3f} ns")

    unclocked = sorted({pin for sinks in arrivals.values() for _, pin in sinks["unclocked"]})
    if unclocked:
        print(f"clock tree report: {len(unclocked)} clock pins of idle ports take no clock: {', '.join(unclocked)}")

    for fault in faults[:40]:
        print(f"clock tree report: FAIL {fault}")
    if len(faults) > 40:
        print(f"clock tree report: {len(faults) - 40} more faults")
    if faults:
        sys.exit(1)
    print("clock tree report: every sink clocked, SRAMs within the registers' arrivals "
          "(clock pins of ports with a tied chip select not judged)")


if __name__ == "__main__":
    main()
