#!/usr/bin/env python3
"""Failing setup endpoints by start and end unit

Reads the router's full path reports (one path an endpoint, written by
flow/endpoint_report.tcl) of the faster clock and, beside it, of the slower
one, and groups the failing endpoints of the faster clock by start unit, end
unit and path class.
"""

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ("u_engine", "u_packer", "u_control")
LINE = re.compile(r"^\s*(?:(\d+)\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def unit_of(name):
    if "/" not in name and "." not in name and not name.startswith("u_"):
        return "port " + re.sub(r"\[.*", "", name)
    parts = name.split("/")[0].split(".")
    if parts[0] in GROUPS and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def read_paths(report):
    if not report.is_file():
        sys.exit(f"endpoint table: {report} is missing")
    paths = {}
    for block in report.read_text().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        arrival = block.find("data arrival time")
        if not (end and slack) or arrival < 0:
            sys.exit(f"endpoint table: a path in {report} could not be read")
        launch, capture = block[:arrival], block[arrival:]
        half = "clock clk (fall edge)" in launch or "clock clk (fall edge)" in capture
        start_inst = start.split("/")[0]

        # Walk the data path from the start's clock pin or input delay
        in_data = "input external delay" in launch
        cells = 0
        wire = 0.0
        data_start = None
        data_end = None
        last_pin = ""
        for line in launch.splitlines():
            external = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+input external delay", line)
            if external:
                data_start = float(external.group(2))
                continue
            match = LINE.match(line)
            if not match:
                continue
            fanout, delay, time, pin, _cell = match.groups()
            if not in_data:
                if pin.split("/")[0] == start_inst:
                    in_data = True
                    data_start = float(time)
                    if fanout:
                        cells += 1
                continue
            if data_start is None:
                data_start = float(time) - float(delay)
            if fanout:
                cells += 1
            else:
                wire += float(delay)
            data_end = float(time)
            last_pin = pin.split("/")[-1]
        if data_end is None or data_start is None:
            sys.exit(f"endpoint table: no data path read for {end.group(1)} in {report}")
        total = max(data_end - data_start, 1e-6)
        sram = "u_macro" in start or "u_macro" in end.group(1)
        port = not start.startswith("u_") and "/" not in start and "." not in start
        port = port or not end.group(1).startswith("u_")
        kind = "half-cycle" if half else "SRAM" if sram else "port" if port else "register"
        # A macro's endpoint names the instance, so the key takes the pin
        key = end.group(1) if "/" in end.group(1) or not sram else f"{end.group(1)}/{last_pin}"
        paths[key] = {
            "start": start, "end": key, "slack": float(slack.group(1)),
            "depth": max(cells - 1, 0), "wire": wire / total, "kind": kind,
        }
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fast", type=Path, help="path report at the faster clock")
    parser.add_argument("--slow", type=Path, help="path report of the same stage at the slower clock")
    parser.add_argument("--fast-name", default="90 MHz")
    parser.add_argument("--slow-name", default="80 MHz")
    parser.add_argument("--tsv", type=Path, help="every failing endpoint, one a line")
    parser.add_argument("--title", default="", help="caption of the table")
    parser.add_argument("--under", type=float, default=0.0, help="group endpoints under this slack in ns")
    args = parser.parse_args()

    fast = read_paths(args.fast)
    slow = read_paths(args.slow) if args.slow else {}
    failing = {name: path for name, path in fast.items() if path["slack"] < args.under}
    print(f"endpoint table: {len(fast)} endpoints read at {args.fast_name}, {len(failing)} under {args.under} ns",
          file=sys.stderr)

    groups = defaultdict(list)
    for path in failing.values():
        groups[(path["kind"], unit_of(path["start"]), unit_of(path["end"]))].append(path)

    print(f".. list-table:: {args.title}".rstrip())
    print("   :header-rows: 1\n")
    heads = ["class", "start unit", "end unit", "endpoints", f"worst ns {args.fast_name}",
             f"worst ns {args.slow_name}", "depth median (max)", "net delay share"]
    print("   * - " + "\n     - ".join(heads))
    order = sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1]))
    for (kind, start, end), paths in order:
        worst = min(p["slack"] for p in paths)
        slow_slacks = [slow[p["end"]]["slack"] for p in paths if p["end"] in slow]
        slow_text = f"{min(slow_slacks):+.3f}" if slow_slacks else "over bound"
        depths = [p["depth"] for p in paths]
        share = statistics.mean(p["wire"] for p in paths)
        cells = [kind, f"``{start}``", f"``{end}``", str(len(paths)), f"{worst:+.3f}", slow_text,
                 f"{statistics.median(depths):.0f} ({max(depths)})", f"{100 * share:.0f}%"]
        print("   * - " + "\n     - ".join(cells))

    if args.tsv:
        with args.tsv.open("w") as handle:
            handle.write("slack\tslack_slow\tclass\tdepth\twire\tstart\tend\n")
            for path in sorted(failing.values(), key=lambda p: p["slack"]):
                slow_slack = slow.get(path["end"], {}).get("slack")
                slow_text = f"{slow_slack:.4f}" if slow_slack is not None else ""
                handle.write(f"{path['slack']:.4f}\t{slow_text}\t{path['kind']}\t{path['depth']}\t"
                             f"{path['wire']:.3f}\t{path['start']}\t{path['end']}\n")


if __name__ == "__main__":
    main()
