#!/usr/bin/env python3
"""Signals against tracks at each cut through the rows of macros."""

import argparse
import json
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_floorplan import read_def, read_sizes  # noqa: E402

MACRO_WIDTH = 479.78
MACRO_HEIGHT = 397.5


def tracks_per_um(layers, usable):
    return usable * sum(share / pitch for _, pitch, share in layers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF, for the cell area in each channel")
    parser.add_argument("--out", required=True, help="table as JSON")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    settings = tomllib.loads(Path(args.settings).read_text())
    track = settings["tracks"]
    along_channel = tracks_per_um(track["channel_layers"], track["usable"])
    along_gap = tracks_per_um(track["gap_layers"], track["usable"])
    print(f"cut tracks: reading {args.def_file}")
    die, components, pins, nets = read_def(args.def_file)

    # Pin places of every net, by its cells' origins and its ports
    boxes = []
    for name, terms in nets.items():
        points = []
        for comp, pin in terms:
            if comp == "PIN":
                if pins[pin]["x"] is not None:
                    points.append((pins[pin]["x"], pins[pin]["y"]))
            elif components.get(comp, {}).get("x") is not None:
                points.append((components[comp]["x"], components[comp]["y"]))
        if len(points) >= 2 and name not in ("VDD", "VSS"):
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    print(f"cut tracks: {len(boxes)} signal nets")

    rows = {}
    for m in plan["macros"]:
        rows[m["row"]] = m["y"]
    columns = sorted({m["x"] for m in plan["macros"]})
    table = {"rows": [], "columns": []}

    # Each row of macros: nets that cross its middle line go through the gaps and margins
    edges = [die[0]] + [x for c in columns for x in (c, c + MACRO_WIDTH)] + [die[2]]
    free_width = sum(edges[i + 1] - edges[i] for i in range(0, len(edges), 2))
    spaces = {"west": (edges[0], edges[1]), "g12": (edges[2], edges[3]), "g23": (edges[4], edges[5]),
              "g34": (edges[6], edges[7]), "east": (edges[8], edges[9])}
    for row, bottom in sorted(rows.items(), key=lambda item: item[1]):
        line = bottom + MACRO_HEIGHT / 2
        crossing = sum(1 for b in boxes if b[1] < line < b[3])

        # Share the crossings out to the nearest gap or margin
        by_gap = {name: 0 for name in spaces}
        for b in boxes:
            if b[1] < line < b[3]:
                centre = (b[0] + b[2]) / 2
                nearest = min(spaces, key=lambda name: 0 if spaces[name][0] <= centre <= spaces[name][1]
                              else min(abs(centre - spaces[name][0]), abs(centre - spaces[name][1])))
                by_gap[nearest] += 1
        for name, (low, high) in spaces.items():
            table.setdefault("gaps", []).append({"row": row, "gap": name, "signals": by_gap[name],
                                                 "tracks": round((high - low) * along_gap)})
        capacity = free_width * along_gap
        free_columns = [c for c in range(4) if not any(m["row"] == row and m["column"] == c + 1 for m in plan["macros"])]
        table["rows"].append({"row": row, "signals": crossing, "tracks": round(capacity),
                              "open_columns": [c + 1 for c in free_columns],
                              "ratio": round(crossing / capacity, 2)})
        print(f"cut tracks: {row} row, {crossing} signals cross it against {capacity:.0f} tracks "
              f"in {free_width:.0f} um of gaps and margins"
              + (f" (columns {', '.join(str(c + 1) for c in free_columns)} open)" if free_columns else ""))

    # Each column cut: nets that cross it within a channel
    ordered = sorted(rows.values())
    channels = {"S": (die[1], ordered[0]), "B": (ordered[0] + MACRO_HEIGHT, ordered[1]),
                "A": (ordered[1] + MACRO_HEIGHT, ordered[2])}
    cuts = {"1-2": (columns[0] + MACRO_WIDTH + columns[1]) / 2, "2-3": (columns[1] + MACRO_WIDTH + columns[2]) / 2,
            "3-4": (columns[2] + MACRO_WIDTH + columns[3]) / 2}
    for channel, (low, high) in channels.items():
        for cut, x in cuts.items():
            crossing = sum(1 for b in boxes if b[0] < x < b[2] and low <= (b[1] + b[3]) / 2 <= high)
            capacity = (high - low) * along_channel
            table["columns"].append({"channel": channel, "cut": cut, "signals": crossing,
                                     "tracks": round(capacity), "ratio": round(crossing / capacity, 2)})
            print(f"cut tracks: channel {channel} at cut {cut}, {crossing} signals against {capacity:.0f} tracks "
                  f"({high - low:.1f} um)")
    for entry in table.get("gaps", []):
        if entry["row"] == "middle":
            print(f"cut tracks: middle row, {entry['gap']}: {entry['signals']} signals against {entry['tracks']} tracks")

    # Cell area in each channel, as rows of cells along its length
    sizes = read_sizes(args.lef)
    for channel, (low, high) in channels.items():
        area = 0.0
        count = 0
        for name, c in components.items():
            if c["x"] is not None and low <= c["y"] < high and c["master"] in sizes and c["status"] != "FIXED":
                width, height = sizes[c["master"]]
                area += width * height
                count += 1
        rows = area / (die[2] - die[0]) / 2.72
        table.setdefault("cells", []).append({"channel": channel, "cells": count, "area_um2": round(area),
                                              "rows": round(rows, 1)})
        print(f"cut tracks: channel {channel} holds {count} cells, {area:.0f} um2, {rows:.1f} rows along the die")
    Path(args.out).write_text(json.dumps(table, indent=2) + "\n")


if __name__ == "__main__":
    main()
