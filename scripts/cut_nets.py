#!/usr/bin/env python3
"""Routed signals at the cuts of each channel and gap, by the units at their ends."""

import argparse
import json
import re
from collections import Counter, defaultdict
from pathlib import Path

MACRO_WIDTH = 479.78
MACRO_HEIGHT = 397.5
GCELL_DBU = 6900
ROUTING_LAYERS = ("met1", "met2", "met3", "met4")
TRANSPARENT = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|bufinv|dlygate\w*|dlymetal\w*)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "HI", "LO"}


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise SystemExit(f"cut nets: no {name} section in {path}")
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]

    masters = {}
    for entry in section("COMPONENTS"):
        words = entry.split()
        masters[words[1]] = words[2]
    directions = {}
    for entry in section("PINS"):
        words = entry.split()
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        directions[words[1]] = direction.group(1) if direction else "INPUT"
    nets = {}
    for entry in section("NETS"):
        name = entry.split()[1]
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return units, masters, directions, nets


def read_guides(path):
    guides = defaultdict(list)
    net = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5 and words[4] in ROUTING_LAYERS:
            guides[net].append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    return guides


def unit_of(component):
    parts = component.replace("\\", "").split(".")
    unit = []
    for part in parts[:-1]:
        if part.startswith("u_") and len(unit) < 2:
            unit.append(part)
        else:
            break
    return ".".join(unit) if unit else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--macro", default="sky130_sram_1kbyte_1rw1r_32x256_8")
    parser.add_argument("--top", type=int, default=12, help="groups listed at each cut")
    parser.add_argument("--out", required=True, help="table as JSON")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    print(f"cut nets: reading {args.def_file}")
    units, masters, directions, nets = read_def(args.def_file)
    print(f"cut nets: reading {args.guide}")
    guides = read_guides(args.guide)

    # Join the nets of each buffer tree into one signal
    parent = {name: name for name in nets}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    nets_of_cell = defaultdict(list)
    for name, terms in nets.items():
        for comp, pin in terms:
            if comp != "PIN" and TRANSPARENT.match(masters.get(comp, "")):
                nets_of_cell[comp].append(name)
    for comp, joined in nets_of_cell.items():
        for name in joined[1:]:
            parent[find(name)] = find(joined[0])

    # Name the ends of each signal: a unit, a macro pin or a port
    def end_name(comp, pin):
        if comp == "PIN":
            return "port " + re.sub(r"\[\d+\]$", "", pin), directions.get(pin) == "INPUT"
        master = masters.get(comp, "")
        if master == args.macro:
            slot = comp.replace("\\", "").split(".")[-2]
            bus = re.sub(r"\[\d+\]$", "", pin)
            return f"{slot}.{bus}", bus.startswith("dout")
        kind = unit_of(comp)
        if pin in ("SCD", "SCE"):
            kind += " scan"
        elif pin in ("CLK", "GATE"):
            kind += " clock"
        return kind, pin in OUTPUT_PINS

    drivers = defaultdict(set)
    loads = defaultdict(set)
    for name, terms in nets.items():
        root = find(name)
        for comp, pin in terms:
            if comp != "PIN" and TRANSPARENT.match(masters.get(comp, "")):
                continue
            end, drives = end_name(comp, pin)
            (drivers if drives else loads)[root].add(end)

    def label(root):
        source = ",".join(sorted(drivers[root])) or "?"
        sinks = sorted(loads[root])
        sink = ",".join(sinks[:3]) + (",..." if len(sinks) > 3 else "")
        return f"{source} -> {sink or '?'}"

    # Channels and gaps from the plan
    rows = {}
    for m in plan["macros"]:
        rows[m["row"]] = m["y"]
    ys = sorted(rows.values())
    xs = sorted({m["x"] for m in plan["macros"]})
    die = plan["die"]
    channels = {"S": (die[1], ys[0]), "B": (ys[0] + MACRO_HEIGHT, ys[1]), "A": (ys[1] + MACRO_HEIGHT, ys[2])}
    gaps = {"west": (die[0], xs[0]), "g12": (xs[0] + MACRO_WIDTH, xs[1]), "g23": (xs[1] + MACRO_WIDTH, xs[2]),
            "g34": (xs[2] + MACRO_WIDTH, xs[3]), "east": (xs[3] + MACRO_WIDTH, die[2])}
    row_bands = {row: (bottom, bottom + MACRO_HEIGHT) for row, bottom in rows.items()}

    def crossing(axis, at, low, high):
        """Signals whose guides span the grid line `at` (dbu) within [low, high] of the other axis."""
        found = defaultdict(Counter)
        for name, boxes in guides.items():
            if name not in parent:
                continue
            for x1, y1, x2, y2, layer in boxes:
                a1, a2, b1, b2 = (x1, x2, y1, y2) if axis == "x" else (y1, y2, x1, x2)
                if a1 < at < a2 and low <= (b1 + b2) / 2 <= high:
                    found[find(name)][layer] += 1
        return found

    table = {"channels": [], "gaps": []}
    for channel, (low, high) in channels.items():
        lo_dbu, hi_dbu = low * units, high * units
        worst = None
        for column in range(4):
            start = int((xs[column] + MACRO_WIDTH * 0.05) * units / GCELL_DBU)
            stop = int((xs[column] + MACRO_WIDTH * 0.95) * units / GCELL_DBU)
            for step in range(start, stop + 1, 3):
                found = crossing("x", step * GCELL_DBU, lo_dbu, hi_dbu)
                if worst is None or len(found) > len(worst[1]):
                    worst = (step * GCELL_DBU / units, found)
        for cut_name, x in (("1-2", (xs[0] + MACRO_WIDTH + xs[1]) / 2), ("2-3", (xs[1] + MACRO_WIDTH + xs[2]) / 2),
                            ("3-4", (xs[2] + MACRO_WIDTH + xs[3]) / 2), ("worst", None)):
            if x is None:
                x, found = worst
            else:
                at = round(x * units / GCELL_DBU) * GCELL_DBU
                x = at / units
                found = crossing("x", at, lo_dbu, hi_dbu)
            groups = Counter(label(root) for root in found)
            layers = Counter()
            for counts in found.values():
                layers.update(counts)
            table["channels"].append({"channel": channel, "cut": cut_name, "x": x, "signals": len(found),
                                      "layers": dict(layers), "groups": groups.most_common()})
            print(f"cut nets: channel {channel}, cut {cut_name} at x {x:.1f}: {len(found)} signals "
                  f"({', '.join(f'{k} {v}' for k, v in sorted(layers.items()))})")
            for group, count in groups.most_common(args.top):
                print(f"cut nets:    {count:4d}  {group}")

    for row, (low, high) in sorted(row_bands.items(), key=lambda item: item[1]):
        at = round((low + high) / 2 * units / GCELL_DBU) * GCELL_DBU
        for gap, (x1, x2) in gaps.items():
            found = crossing("y", at, x1 * units, x2 * units)
            groups = Counter(label(root) for root in found)
            table["gaps"].append({"row": row, "gap": gap, "signals": len(found), "groups": groups.most_common()})
            if row == "middle" or len(found) > 100:
                print(f"cut nets: {row} row, {gap}: {len(found)} signals")
                for group, count in groups.most_common(args.top):
                    print(f"cut nets:    {count:4d}  {group}")
    Path(args.out).write_text(json.dumps(table, indent=1) + "\n")


if __name__ == "__main__":
    main()
