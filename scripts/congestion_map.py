#!/usr/bin/env python3
"""Congestion map of a global route, drawn over the floorplan."""

import argparse
import json
import re
import struct
import zlib
from pathlib import Path

import numpy as np


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--summary", required=True, help="overflow by region, as JSON")
    parser.add_argument("--scale", type=float, default=2.0, help="um a pixel")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    die = plan["die"]
    width = int(die[2] / args.scale) + 1
    height = int(die[3] / args.scale) + 1
    overflow = np.zeros((height, width))
    pattern = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    text = Path(args.report).read_text()
    count = 0
    by_direction = {}
    for direction, value, x1, y1, x2, y2 in pattern.findall(text):
        x1, y1, x2, y2 = (int(float(v) / args.scale) for v in (x1, y1, x2, y2))
        overflow[y1:y2 + 1, x1:x2 + 1] += int(value)
        by_direction[direction] = by_direction.get(direction, 0) + int(value)
        count += 1
    print(f"congestion map: {count} congested cells of the route grid")

    # Overflow by area of the floorplan
    regions = {}
    for name, (x1, y1, x2, y2) in plan["areas"].items():
        value = overflow[int(y1 / args.scale):int(y2 / args.scale) + 1, int(x1 / args.scale):int(x2 / args.scale) + 1].sum()
        regions[name] = float(value)
    summary = {"cells": count, "overflow_by_direction": by_direction, "overflow_by_region": regions}
    Path(args.summary).write_text(json.dumps(summary, indent=2) + "\n")
    for name, value in sorted(regions.items(), key=lambda item: -item[1])[:12]:
        print(f"congestion map: {name}: {value:.0f}")

    # Draw: macros grey, overflow from yellow to red
    image = np.full((height, width, 3), 255.0)
    width_macro, height_macro = plan["macro_size"]
    for m in plan["macros"]:
        x1, y1 = int(m["x"] / args.scale), int(m["y"] / args.scale)
        x2, y2 = int((m["x"] + width_macro) / args.scale), int((m["y"] + height_macro) / args.scale)
        image[y1:y2, x1:x2] = (200, 200, 200)
    peak = max(overflow.max(), 1)
    level = np.clip(overflow / min(peak, 30), 0, 1)
    hot = overflow > 0
    image[hot, 0] = 255
    image[hot, 1] = 220 * (1 - level[hot])
    image[hot, 2] = 0
    write_png(args.png, image[::-1])
    print(f"congestion map: written to {args.png}")


if __name__ == "__main__":
    main()
