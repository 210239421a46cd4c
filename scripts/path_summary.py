#!/usr/bin/env python3
"""Worst paths of the sign-off's timing reports, as a table for a run record."""

import argparse
import re
import sys
from pathlib import Path

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"


TIME_LINE = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)*?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(")
EDGE_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)")


def clock_arrivals(block, start, end):
    """Clock arrival at the launching and the capturing pin, from each edge, or None."""
    arrival = block.find("data arrival time")
    launch, capture = block[:arrival], block[arrival:]
    result = []
    for part, name in ((launch, start), (capture, end)):
        if "." not in name and "/" not in name and not name.startswith("u_"):
            result.append(None)
            continue
        edge_time = None
        pin_time = None
        for line in part.splitlines():
            found = EDGE_LINE.match(line)
            if found and edge_time is None:
                edge_time = float(found.group(2))
                continue
            found = TIME_LINE.match(line)
            if found and edge_time is not None and found.group(3).split("/")[0] == name.split("/")[0]:
                pin_time = float(found.group(2))
                break
        result.append(None if edge_time is None or pin_time is None else pin_time - edge_time)
    return tuple(result)


def read_paths(report):
    """Return (slack, start, end, group, through an SRAM, clock arrivals) for each path."""
    if not report.is_file():
        sys.exit(f"path summary: {report} is missing")
    paths = []
    for block in report.read_text().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            sys.exit(f"path summary: a path in {report} could not be read")
        # The launch side ends at the data arrival line; an SRAM cell on either
        # side of the path puts its typical-only model on the slack.
        paths.append((float(slack.group(1)), start, end.group(1), group.group(1), SRAM in block,
                      clock_arrivals(block, start, end.group(1))))
    if not paths:
        sys.exit(f"path summary: no path in {report}")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=Path, help="the sign-off's timing folder")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    print(".. list-table::")
    print("   :header-rows: 1\n")
    print("   * - mode, corner, check\n     - slack ns\n     - start\n     - end\n     - SRAM model on the path"
          "\n     - clock at start ns\n     - clock at end ns")
    for mode in ("func", "shift"):
        for corner, check in (("ss_100C_1v60", "setup"), ("ff_n40C_1v95", "hold")):
            paths = sorted(read_paths(args.timing / mode / corner / f"{check}.rpt"), key=lambda path: path[0])
            print(f"path summary: {mode} {corner} {check}: {len(paths)} paths read, worst {paths[0][0]:+.3f} ns",
                  file=sys.stderr)
            for slack, start, end, group, sram, arrivals in paths[:args.count]:
                clocks = ["-" if time is None else f"{time:.3f}" for time in arrivals]
                print(f"   * - {mode}, {corner}, {check} ({group})\n     - {slack:+.3f}\n"
                      f"     - ``{start}``\n     - ``{end}``\n     - {'yes' if sram else 'no'}"
                      f"\n     - {clocks[0]}\n     - {clocks[1]}")


if __name__ == "__main__":
    main()
