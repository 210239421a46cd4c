#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design."""

import argparse
import csv
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}

# DEF orientations as a map from a LEF's macro coordinates to the placed
# ones, with the LEF width w and height h
PLACE = {
    "N": lambda x, y, w, h: (x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}
SIDE_PORTS = {
    "west": ["clk", "rst_n", "lit_*"],
    "east": ["out_*"],
    "south": ["hclk", "hresetn", "ahb_*", "scan_*", "test_mode"],
}
BUFFERS = ("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__clkbuf_", "sky130_fd_sc_hd__bufbuf_",
           "sky130_fd_sc_hd__dlygate", "sky130_fd_sc_hd__dlymetal", "sky130_fd_sc_hd__dlybuf",
           "sky130_fd_sc_hd__clkdlybuf4s")
FILL_CELLS = ("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__decap_")
INVERTERS = ("sky130_fd_sc_hd__inv_", "sky130_fd_sc_hd__clkinv_", "sky130_fd_sc_hd__bufinv_")
SPARE_PREFIX = "spare_"
SPARE_TIE = "sky130_fd_sc_hd__conb_1"
USED_HEADER = ["cell", "cluster", "master", "function"]
# Reach of a cluster placed for a register that drives a port (floorplan
# document, Spare cells)
ANCHOR_REACH_UM = 150.0
# Kinds that every spare cluster must hold, each as one of its cells
SPARE_KINDS = {
    "nand2": ("nand2",), "nor2": ("nor2",), "inv": ("inv",), "mux2": ("mux2",),
    "and-or": ("a21oi", "a21o"), "or-and": ("o21ai", "o21a"), "buf": ("buf",), "scan flop": ("sdfxtp",),
}


class Checks:
    def __init__(self):
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"check: {'pass' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"check: no {name} section in {path}")
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]

    components = {}
    for entry in section("COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for entry in section("PINS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        pins[words[1]] = {
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "layers": layers, "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
        }
    nets = {}
    for entry in section("NETS"):
        name = entry.split()[1]
        # Connections come before the first option; a routed net's wires follow
        connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)

    # Supply vias between met4 and met5, with the length of their cut rows
    vias = {}
    for entry in section("VIAS"):
        if not re.search(r"LAYERS met4 via4 met5", entry):
            continue
        cut = int(re.search(r"CUTSIZE (\d+)", entry).group(1))
        spacing = re.search(r"CUTSPACING (\d+)", entry)
        columns = re.search(r"ROWCOL \d+ (\d+)", entry)
        count = int(columns.group(1)) if columns else 1
        vias[entry.split()[1]] = (count * cut + (count - 1) * (int(spacing.group(1)) if spacing else 0)) / units
    supply_vias = {}
    for entry in section("SPECIALNETS"):
        name = entry.split()[1]
        supply_vias[name] = [(int(x) / units, int(y) / units, vias[via])
                             for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)", entry) if via in vias]
    # Groups of cells held to a region
    groups = {}
    match = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    if match:
        for entry in match.group(1).split(";"):
            words = entry.split()
            if words and words[0] == "-":
                members = words[2:words.index("+")] if "+" in words else words[2:]
                groups[words[1]] = set(members)
    return die, components, pins, nets, supply_vias, groups


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_macro_pins(lefs):
    """Signal pin shapes and met4 supply shapes of each block macro, by layer."""
    macros = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for macro, body in re.findall(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            if not re.search(r"CLASS\s+BLOCK", body):
                continue
            pins = {}
            for name, pin in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", body, re.S):
                use = re.search(r"USE\s+(POWER|GROUND)", pin)
                shapes = [(layer, tuple(map(float, rect))) for layer, *rect in
                          re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin)]
                pins[name] = (use.group(1) if use else "SIGNAL", shapes)
            macros[macro] = pins
    return macros


def read_directions(lefs, masters):
    """Signal pin directions of the given cell masters."""
    directions = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for macro, body in re.findall(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            if macro not in masters:
                continue
            pins = {}
            for name, pin in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin)
                pins[name] = direction.group(1) if direction else None
            directions[macro] = pins
    return directions


def kind_of_spare(master):
    return re.sub(r"_\d+$", "", master.replace("sky130_fd_sc_hd__", ""))


def placed_rect(component, rect, size):
    width, height = size
    x1, y1 = PLACE[component["orient"]](rect[0], rect[1], width, height)
    x2, y2 = PLACE[component["orient"]](rect[2], rect[3], width, height)
    return (component["x"] + min(x1, x2), component["y"] + min(y1, y2),
            component["x"] + max(x1, x2), component["y"] + max(y1, y2))


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def parse_used_spares(path, planned, placed):
    """Rows of the ECO's table of used spares, and the faults of rows that name no spare as planned and placed.

    The rows are None when the table is missing or lacks its header."""
    if not path.is_file():
        return None, [f"{path} is missing"]
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != USED_HEADER:
        return None, [f"{path} does not begin with the header {' '.join(USED_HEADER)}"]
    used = {}
    faults = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(USED_HEADER) or not all(field.strip() for field in fields):
            faults.append(f"line {number} does not parse")
            continue
        cell, cluster, master, function = fields
        if cell in used:
            faults.append(f"{cell} listed twice")
        elif cell not in planned or cell not in placed:
            faults.append(f"{cell} is not a spare cell of the layout")
        elif planned[cell]["cluster"] != cluster:
            faults.append(f"{cell} is in cluster {planned[cell]['cluster']}, not {cluster}")
        elif master != planned[cell]["master"] or placed[cell]["master"] != master:
            faults.append(f"{cell} is a {placed[cell]['master']}, not {master}")
        else:
            used[cell] = {"cluster": cluster, "master": planned[cell]["master"], "function": function.strip()}
    return used, faults


def read_used_spares(checks, path, planned, placed):
    """Rows of the ECO's table of used spares, each naming a spare cell as planned and placed."""
    used, faults = parse_used_spares(path, planned, placed)
    if used is None:
        checks.item(False, "used spares", faults[0])
        return {}
    checks.item(not faults, "used spares table",
                f"{len(used)} rows of {path} name spare cells of the layout, {len(faults)} do not {faults[:3]}")
    return used


def check_spares(checks, spare_plan, plan, components, pins, nets, sizes, pin_cells, lefs, used_path=None):
    """Spare clusters against the placement stage's plan: kinds, places, ties, open outputs and used spares."""
    if not spare_plan.is_file():
        checks.item(False, "spare plan", f"{spare_plan} is missing")
        return
    with open(spare_plan) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or list(rows[0]) != ["cell", "cluster", "unit", "master", "anchor"] or any(None in row.values() for row in rows):
        checks.item(False, "spare plan", f"{spare_plan} does not parse")
        return
    planned = {row["cell"]: row for row in rows}
    placed = {name: c for name, c in components.items() if name.startswith(SPARE_PREFIX)}
    missing = sorted(set(planned) - set(placed))
    unplanned = sorted(set(placed) - set(planned))
    changed = sorted(n for n in set(planned) & set(placed) if placed[n]["master"] != planned[n]["master"])
    checks.item(not missing and not unplanned and not changed, "spare cells as planned",
                f"{len(placed)} placed, {len(planned)} planned, {len(missing)} missing {missing[:3]}, "
                f"{len(unplanned)} unplanned {unplanned[:3]}, {len(changed)} of another cell {changed[:3]}")
    used = read_used_spares(checks, used_path, planned, placed) if used_path is not None else {}

    # Counts by cluster and kind of the spares left, the used ones apart
    # A kind that a cluster has used up is reported, not counted as lacking.
    clusters = {}
    for name, row in planned.items():
        clusters.setdefault(row["cluster"], {"unit": row["unit"], "anchor": row["anchor"], "cells": []})["cells"].append(name)
    kinds = sorted({kind_of_spare(row["master"]) for row in rows})
    tie_kind = kind_of_spare(SPARE_TIE)
    print("check: spare cells left by cluster and kind")
    print(f"  {'cluster':12} {'unit':30} " + " ".join(f"{kind:>6}" for kind in kinds) + f" {'gates':>6} {'used':>6}")
    gates = used_gates = 0
    for cluster, entry in clusters.items():
        count = {kind: 0 for kind in kinds}
        taken = {kind: 0 for kind in kinds}
        for name in entry["cells"]:
            (taken if name in used else count)[kind_of_spare(planned[name]["master"])] += 1
        cluster_gates = sum(n for kind, n in count.items() if kind != tie_kind)
        gates += cluster_gates
        used_gates += sum(n for kind, n in taken.items() if kind != tie_kind)
        print(f"  {cluster:12} {entry['unit']:30} " + " ".join(f"{count[kind]:6d}" for kind in kinds)
              + f" {cluster_gates:6d} {sum(taken.values()):6d}")
        groups = dict(SPARE_KINDS, tie=(tie_kind,))
        empty = [label for label, choices in groups.items() if not any(count.get(k) for k in choices)]
        used_up = [label for label in empty if any(taken.get(k) for k in groups[label])]
        lacking = [label for label in empty if label not in used_up]
        checks.item(not lacking, f"spare kinds of {cluster}", f"{cluster_gates} gates left, lacking {lacking}"
                    + (f", used up {used_up}" if used_up else ""))
    for name in sorted(used, key=lambda n: (used[n]["cluster"], n)):
        print(f"check: used spare {name} ({kind_of_spare(used[name]['master'])} of {used[name]['cluster']}): "
              f"{used[name]['function']}")
    logic = sum(1 for name, c in components.items() if (not name.startswith(SPARE_PREFIX) or name in used)
                and c["master"] in sizes and sizes[c["master"]][0] < 100 and not c["master"].startswith(FILL_CELLS)
                and "tapvpwrvgnd" not in c["master"])
    ties_left = sum(1 for name in planned if name not in used and planned[name]["master"] == SPARE_TIE)
    print(f"check: {gates} spare gates and {ties_left} ties left in {len(clusters)} clusters, "
          f"{gates / max(logic, 1):.2%} of the {logic} other cells, "
          f"{used_gates} gates and {len(used) - used_gates} ties used")

    # Fixed in place, as FIRM in the database, which the DEF writes as FIXED
    loose = sorted(n for n, c in placed.items() if c["status"] not in ("FIRM", "FIXED"))
    checks.item(not loose, "spare cells fixed", f"{len(placed) - len(loose)} of {len(placed)} {loose[:3]}")

    # Places: the centre strip, outside the pin cells' region, inside the unit's area
    # A unit with a region of the plan owns its box. Any other unit's area is
    # the box of the middle 80% of its own cells in the centre strip along
    # each axis, each cell counted with the longest unit name that begins its
    # name.
    strip = plan["areas"]["centre strip"]
    units = sorted({entry["unit"] for entry in clusters.values()}, key=len, reverse=True)
    centres = {}
    for name, c in components.items():
        if name.startswith(SPARE_PREFIX) or name in pin_cells or c["x"] is None or c["master"] not in sizes:
            continue
        width, height = sizes[c["master"]]
        x, y = c["x"] + width / 2, c["y"] + height / 2
        if not (strip[0] <= x <= strip[2] and strip[1] <= y <= strip[3]):
            continue
        for unit in units:
            if name.startswith(unit + "."):
                centres.setdefault(unit, []).append((x, y))
                break
    areas = {}
    for unit in units:
        region = [r for r in plan.get("regions", []) if unit in r["prefixes"]]
        if region:
            areas[unit] = (f"region {region[0]['name']}", region[0]["boxes"][0])
            continue
        points = centres.get(unit, [])
        if len(points) < 10:
            checks.item(False, f"area of {unit}", f"{len(points)} cells")
            continue
        xs = sorted(x for x, _ in points)
        ys = sorted(y for _, y in points)
        low, high = len(points) // 10, len(points) - 1 - len(points) // 10
        areas[unit] = ("middle 80% of its cells", [xs[low], ys[low], xs[high], ys[high]])
    # A row of the strip's edge that lies clear of every macro's height may
    # hold a spare whose centre is just outside the strip's box.
    macro_spans = [(c["y"], c["y"] + sizes[c["master"]][1]) for c in components.values()
                   if c["master"] in sizes and sizes[c["master"]][0] >= 100 and c["y"] is not None]
    for cluster, entry in clusters.items():
        label, box = areas.get(entry["unit"], ("no area", None))

        # A cluster placed for a register that drives a port lies within
        # ANCHOR_REACH_UM of it instead
        if entry["anchor"]:
            anchor = components.get(entry["anchor"])
            if anchor is None or anchor["x"] is None or anchor["master"] not in sizes:
                checks.item(False, f"spare cluster {cluster}", f"its register {entry['anchor']} is not placed")
                continue
            width, height = sizes[anchor["master"]]
            ax, ay = anchor["x"] + width / 2, anchor["y"] + height / 2
            label = f"reach of {ANCHOR_REACH_UM:.0f} um from {entry['anchor']}"
            box = [ax - ANCHOR_REACH_UM, ay - ANCHOR_REACH_UM, ax + ANCHOR_REACH_UM, ay + ANCHOR_REACH_UM]
        outside = []
        for name in entry["cells"]:
            c = placed.get(name)
            if c is None or c["x"] is None or c["master"] not in sizes:
                outside.append(name)
                continue
            width, height = sizes[c["master"]]
            x, y = c["x"] + width / 2, c["y"] + height / 2
            far = entry["anchor"] and abs(x - ax) + abs(y - ay) > ANCHOR_REACH_UM
            in_strip = strip[0] <= x <= strip[2] and strip[1] <= y <= strip[3]
            in_gap = any(c["y"] < top and c["y"] + height > bottom for bottom, top in macro_spans)
            if (box is None or far or not (box[0] <= x <= box[2] and box[1] <= y <= box[3])
                    or not (in_strip or (strip[1] - height <= y <= strip[3] + height and not in_gap)) or name in pin_cells):
                outside.append(name)
        where = f"({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}) um" if box else ""
        checks.item(not outside, f"spare cluster {cluster} in {entry['unit']}",
                    f"{len(entry['cells']) - len(outside)} of {len(entry['cells'])} cells in the {label} {where} "
                    f"{outside[:3]}")

    # Ties and open outputs of the spares left
    # A spare left may share its tie's low net with the used spares of any
    # cluster, and a used tie's nets may reach any cell.
    spare_nets = {net for net, terms in nets.items() if any(comp in placed for comp, _ in terms)}
    masters = {components[comp]["master"] for net in spare_nets for comp, _ in nets[net] if comp in components}
    directions = read_directions(lefs, masters)
    unknown = sorted(masters - set(directions))
    if unknown:
        checks.item(False, "pins of the cells on spare nets", f"{len(unknown)} masters not in the LEF {unknown[:3]}")
        return
    net_of = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            net_of[(comp, pin)] = net

    def drivers(net):
        return [(comp, pin) for comp, pin in nets.get(net, [])
                if (pins.get(pin, {}).get("direction") == "INPUT" if comp == "PIN"
                    else directions[components[comp]["master"]].get(pin) in ("OUTPUT", "INOUT"))]

    def stranger(comp, cluster):
        return comp == "PIN" or comp not in used and planned.get(comp, {}).get("cluster") != cluster

    untied, connected = [], []
    for name, c in placed.items():
        if name in used:
            continue
        cluster = planned.get(name, {}).get("cluster")
        for pin, direction in directions[c["master"]].items():
            net = net_of.get((name, pin))
            others = [(comp, other) for comp, other in nets.get(net, []) if (comp, other) != (name, pin)]
            if direction == "INPUT":
                ties = [comp for comp, other in drivers(net) if other == "LO" and comp in placed
                        and components[comp]["master"] == SPARE_TIE]
                tie_used = len(ties) == 1 and ties[0] in used
                strangers = [comp for comp, _ in others if stranger(comp, cluster) and not tie_used]
                if len(ties) != 1 or len(drivers(net)) != 1 or planned.get(ties[0], {}).get("cluster") != cluster \
                        or strangers:
                    untied.append(f"{name}/{pin}")
            elif c["master"] == SPARE_TIE and pin == "LO":
                if any(stranger(comp, cluster) for comp, _ in others):
                    connected.append(f"{name}/{pin}")
            elif c["master"] == SPARE_TIE and pin == "HI":
                if any(comp not in used or planned[comp]["master"] == SPARE_TIE for comp, _ in others):
                    connected.append(f"{name}/{pin}")
            elif others:
                connected.append(f"{name}/{pin}")
    left = len(placed) - len(used)
    checks.item(not untied, "spare inputs tied low",
                f"{len(untied)} inputs of the {left} spares left not on a low tie of their own cluster {untied[:3]}")
    checks.item(not connected, "spare outputs open",
                f"{len(connected)} outputs of the {left} spares left connected {connected[:3]}")

    # Used spares: every output driving its net alone, every input on a
    # driven net (a design net or a spare tie's output), a used tie reaching
    # beyond the spares left of its own cluster
    faults = []
    for name in sorted(used):
        c = placed[name]
        cluster = used[name]["cluster"]
        outputs = [pin for pin, direction in directions[c["master"]].items() if direction in ("OUTPUT", "INOUT")]
        inputs = [pin for pin, direction in directions[c["master"]].items() if direction == "INPUT"]
        reaching = []
        for pin in outputs:
            net = net_of.get((name, pin))
            others = [comp for comp, other in nets.get(net, []) if (comp, other) != (name, pin)]
            if c["master"] == SPARE_TIE:
                others = [comp for comp in others
                          if comp == "PIN" or comp in used or planned.get(comp, {}).get("cluster") != cluster]
            if others:
                reaching.append(pin)
                if len(drivers(net)) != 1:
                    faults.append(f"{name}/{pin} shares net {net} with {len(drivers(net)) - 1} other drivers")
        if not reaching:
            faults.append(f"{name} has no output connected")
        for pin in inputs:
            net = net_of.get((name, pin))
            if net is None or len(drivers(net)) != 1:
                faults.append(f"{name}/{pin} on {net or 'no net'} with {len(drivers(net)) if net else 0} drivers")
    checks.item(not faults, "used spares connected",
                f"{len(used)} used, {len(faults)} faults {faults[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow-scripts", nargs="+", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--inner-stages", nargs="+", required=True,
                        help="name patterns of synchronizer stages ahead of the last, on which no chain may end")
    parser.add_argument("--final", action="store_true", help="the DEF is a filled final layout")
    parser.add_argument("--spares", help="spare cell plan of the placement stage (default: spares.tsv beside the chains)")
    parser.add_argument("--used-spares", help="table of the spares that an ECO wired into the design")
    args = parser.parse_args()
    spare_plan = Path(args.spares) if args.spares else Path(args.chains).with_name("spares.tsv")

    plan = json.loads(Path(args.plan).read_text())
    settings = tomllib.loads(Path(args.settings).read_text())
    limits = tomllib.loads(Path(args.limits).read_text())
    print(f"check: reading {args.def_file}")
    die, components, pins, nets, supply_vias, groups = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    macro_pins = read_macro_pins(args.lef)
    checks = Checks()

    # Outline from the scan netlist's area at the starting utilization
    # Once the outline is frozen, the netlist of the freeze sets it, and later
    # netlists are placed in the same die.
    outline = settings["outline"]
    width, height = die[2] - die[0], die[3] - die[1]
    cell_area = outline.get("frozen_cell_area_um2", plan["cell_area_um2"])
    netlist = "the frozen outline's" if "frozen_cell_area_um2" in outline else "the"
    target = plan["macro_area_um2"] + cell_area / outline["utilization"]
    checks.item(abs(width * height / target - 1) < 0.01, "outline area",
                f"{width * height:.0f} um2 against {target:.0f} um2 at {outline['utilization']:.0%} "
                f"of {netlist} scan netlist")
    if "frozen_die_um" in outline:
        frozen = outline["frozen_die_um"]
        checks.item(abs(width - frozen[0]) < 0.005 and abs(height - frozen[1]) < 0.005, "frozen outline",
                    f"{width:.2f} x {height:.2f} um against {frozen[0]:.2f} x {frozen[1]:.2f} um")
    checks.item(abs(width / height / outline["aspect"] - 1) < 0.01, "aspect",
                f"{width / height:.3f} against {outline['aspect']}")
    start = (plan["cell_area_um2"] + plan["macro_area_um2"]) / (width * height)
    print(f"check: utilization at the floorplan {start:.1%} with the macros, "
          f"{plan['cell_area_um2'] / (width * height - plan['macro_area_um2']):.1%} of the free area")

    # Macros where the plan puts them, turned as the plan allows
    macros = {name: c for name, c in components.items() if c["master"] in sizes and sizes[c["master"]][0] > 100}
    checks.item(len(macros) == len(plan["macros"]), "macro count", f"{len(macros)} placed, {len(plan['macros'])} planned")
    for entry in plan["macros"]:
        placed = macros.get(entry["instance"])
        if placed is None:
            checks.item(False, f"macro {entry['instance']}", "missing")
            continue
        ok = (placed["status"] == "FIXED" and placed["orient"] == ORIENT[entry["orient"]]
              and entry["orient"] in plan["orientations"]
              and abs(placed["x"] - entry["x"]) < 1.0 and abs(placed["y"] - entry["y"]) < 1.0)
        checks.item(ok, f"macro {entry['instance']}",
                    f"{placed['status']} {placed['orient']} at ({placed['x']:.2f}, {placed['y']:.2f}), "
                    f"planned {ORIENT[entry['orient']]} at ({entry['x']:.2f}, {entry['y']:.2f})")
    boxes = {name: box_of(c, sizes) for name, c in macros.items()}
    inside = all(b[0] >= die[0] and b[1] >= die[1] and b[2] <= die[2] and b[3] <= die[3] for b in boxes.values())
    checks.item(inside, "macros inside the die", f"{len(boxes)} macros")

    # Side pins on met3 tracks
    # The met4 pins on a turned macro's west and east sides are reached by
    # met3, so each centre must lie on a met3 track.
    offset, pitch = settings["tracks"]["side_pin_track_um"]
    for name, c in sorted(macros.items()):
        size = sizes[c["master"]]
        placed = box_of(c, sizes)
        off_track = []
        side_pins = 0
        for pin, (use, shapes) in macro_pins[c["master"]].items():
            if use != "SIGNAL" or shapes[0][0] != "met4":
                continue
            x1, y1, x2, y2 = placed_rect(c, shapes[0][1], size)
            if min(x1 - placed[0], placed[2] - x2) > 1.0:
                continue
            side_pins += 1
            steps = ((y1 + y2) / 2 - offset) / pitch
            if abs(steps - round(steps)) > 0.001:
                off_track.append(pin)
        checks.item(side_pins > 0 and not off_track, f"side pins of {name}",
                    f"{side_pins - len(off_track)} of {side_pins} on met3 tracks {off_track[:3]}")

    # Supply: a met4 to met5 via on every met4 side of each ring that runs
    # along the row, over at least half its length
    for name, c in sorted(macros.items()):
        size = sizes[c["master"]]
        missing = []
        sides = 0
        for pin, (use, shapes) in macro_pins[c["master"]].items():
            if use == "SIGNAL":
                continue
            net = "VDD" if use == "POWER" else "VSS"
            for layer, rect in shapes:
                x1, y1, x2, y2 = placed_rect(c, rect, size)
                if layer != "met4" or x2 - x1 < y2 - y1:
                    continue
                sides += 1
                covered = sum(length for x, y, length in supply_vias.get(net, [])
                              if x1 <= x <= x2 and y1 <= y <= y2)
                if covered < (x2 - x1) / 2:
                    missing.append(f"{net} at y {y1:.2f}")
        checks.item(sides > 0 and not missing, f"ring straps of {name}",
                    f"{sides - len(missing)} of {sides} met4 ring sides joined to met5 {missing[:2]}")

    # Keep-outs: the halo round each macro, the edge strips and the gaps
    halo = plan["halo_um"]
    in_halo = []
    for name, c in components.items():
        if name in macros or c["x"] is None or c["master"] not in sizes:
            continue
        x1, y1, x2, y2 = box_of(c, sizes)
        for box in boxes.values():
            if x1 < box[2] + halo - 0.01 and box[0] - halo + 0.01 < x2 and y1 < box[3] + halo - 0.01 and box[1] - halo + 0.01 < y2:
                in_halo.append(name)
                break
    checks.item(not in_halo, "macro halos", f"{len(in_halo)} cells within {halo} um of a macro {in_halo[:3]}")
    # The gaps beyond their mouths, the margins and the edge strips hold the
    # cells beside the SRAM pins alone, the members of the pin cells' region.
    # On a final layout the fill and decoupling cells in every empty site are
    # left out.
    pin_cells = groups.get("pin_cells", set())
    for entry in plan["rowless"]:
        x1, y1, x2, y2 = entry["box"]
        found = [n for n, c in components.items() if n not in macros and n not in pin_cells and c["x"] is not None
                 and not (args.final and c["master"].startswith(FILL_CELLS))
                 and x1 - 0.01 < c["x"] < x2 - 0.01 and y1 - 0.01 < c["y"] < y2 - 0.01]
        checks.item(not found, f"no cells other than pin cells in the {entry['reason']}", f"{len(found)} cells {found[:3]}")

    # Pin sides
    edge_of = {"west": lambda p: abs(p["x"] - die[0]) < 1.0, "east": lambda p: abs(p["x"] - die[2]) < 1.0,
               "south": lambda p: abs(p["y"] - die[1]) < 1.0, "north": lambda p: abs(p["y"] - die[3]) < 1.0}
    signal_pins = {name: p for name, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    placed_on = {}
    for side, patterns in SIDE_PORTS.items():
        for name, pin in signal_pins.items():
            base = name.split("[")[0]
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
                placed_on[name] = side
    unplanned = sorted(set(signal_pins) - set(placed_on))
    checks.item(not unplanned, "pins with a side", f"{len(unplanned)} without {unplanned[:3]}")
    wrong = [name for name, side in placed_on.items() if pins[name]["x"] is None or not edge_of[side](pins[name])]
    checks.item(not wrong, "pin sides", f"{len(placed_on)} pins, {len(wrong)} off their edge {wrong[:3]}")

    # Routing layers: signals on met1 to met4, supply straps on met4 and met5
    top = limits["routing"]["top_layer"]
    supply_top = limits["routing"]["top_supply_layer"]
    high = [name for name, p in signal_pins.items() if any(layer not in ("met1", "met2", "met3", "met4") for layer in p["layers"])]
    checks.item(not high, "pin layers", f"{len(high)} signal pins above {top}")
    for script in args.flow_scripts:
        text = Path(script).read_text()
        for low, high_layer in re.findall(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", text):
            checks.item(high_layer == top, f"signal layers in {script}", f"{low} to {high_layer}, limit {top}")
    grid = Path(args.pdn).read_text()
    straps = sorted(set(re.findall(r"add_pdn_stripe\b[^\n]*-layer\s+(\w+)", grid)))
    supply = [name for name, p in pins.items() if p["use"] in ("POWER", "GROUND")]
    supply_layers = sorted({layer for name in supply for layer in pins[name]["layers"]})
    checks.item(straps == ["met1", "met4", "met5"], "supply layers", f"rails and straps on {', '.join(straps)}")
    checks.item(supply_layers == [supply_top], "supply pins", f"on {', '.join(supply_layers)}, limit {supply_top}")

    # Scan chains: trace each from scan_in to scan_out through the nets
    drivers = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            if comp == "PIN" and pin.startswith("scan_in") or comp != "PIN" and pin in ("Q", "X", "Y", "GCLK"):
                drivers[net] = (comp, pin)
    net_of = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            net_of[(comp, pin)] = net

    def source_of(net):
        # Walk back from a scan input through buffers and inverter pairs to a
        # flop or a port; an odd count of inverters breaks the chain.
        inverted = False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            comp, pin = driver
            if comp == "PIN" or pin == "Q":
                return None if inverted else driver
            master = components.get(comp, {}).get("master", "")
            if master.startswith(INVERTERS):
                inverted = not inverted
            elif not master.startswith(BUFFERS):
                return None
            net = net_of.get((comp, "A"))
        return None

    successor = {}
    for flop in (n for n, c in components.items() if re.match(r"sky130_fd_sc_hd__s(e)?df", c["master"])):
        source = source_of(net_of.get((flop, "SCD")))
        if source is not None:
            successor.setdefault(source[0] if source[0] != "PIN" else source[1], []).append(flop)
    ends = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            if comp == "PIN" and pin.startswith("scan_out"):
                source = source_of(net)
                if source is not None:
                    ends[source[0]] = pin

    def clock_of(flop):
        # Walk back from a clock pin through buffers and clock gates to a port.
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for comp, pin in nets.get(net, []) if comp == "PIN"]
            if ports:
                return ports[0]
            driver = drivers.get(net)
            if driver is None:
                return None
            comp, pin = driver
            master = components.get(comp, {}).get("master", "")
            if pin == "GCLK":
                net = net_of.get((comp, "CLK"))
            elif master.startswith(BUFFERS):
                net = net_of.get((comp, "A"))
            else:
                return None
        return None

    with open(args.chains) as handle:
        planned = list(csv.DictReader(handle, delimiter="\t"))
    spare_flops = {name for name, c in components.items()
                   if name.startswith(SPARE_PREFIX) and re.match(r"sky130_fd_sc_hd__s(e)?df", c["master"])}
    scan_flops = {name for name, c in components.items()
                  if re.match(r"sky130_fd_sc_hd__s(e)?df", c["master"])} - spare_flops
    visited = set()
    lengths = {}
    mixed = []
    for row in planned:
        chain = int(row["chain"])
        current = f"scan_in[{chain}]"
        length = 0
        last = None
        ended = False
        while length <= len(scan_flops):
            following = successor.get(current, [])
            if not following:
                ended = ends.get(current) == f"scan_out[{chain}]"
                break
            if len(following) != 1 or following[0] in visited:
                break
            current = following[0]
            visited.add(current)
            if clock_of(current) != row["clock"]:
                mixed.append((chain, current))
            last = current
            length += 1
        lengths[chain] = (row["clock"], length)
        ok = ended and length == int(row["length"])
        checks.item(ok, f"chain {chain}", f"{length} flops on {row['clock']} traced from scan_in to "
                    f"{'scan_out' if ended else 'a break'}, {row['length']} stitched")
        if last is not None:
            clean = last.replace("\\", "")
            inner = any(fnmatch.fnmatchcase(clean, pattern) for pattern in args.inner_stages)
            checks.item(not inner, f"chain {chain} end", f"{clean}")
    checks.item(not mixed, "one clock a chain", f"{len(mixed)} flops on another clock than their chain's {mixed[:2]}")
    counts = {}
    for chain, (clock, length) in lengths.items():
        counts.setdefault(clock, []).append(length)
    checks.item(sorted(counts) == ["clk", "hclk"] and len(counts.get("clk", [])) == 8 and len(counts.get("hclk", [])) == 1,
                "chain clocks", f"{ {clock: len(v) for clock, v in counts.items()} }")
    if counts.get("clk"):
        checks.item(max(counts["clk"]) - min(counts["clk"]) <= 1, "chain balance",
                    f"clk chains of {min(counts['clk'])} to {max(counts['clk'])} flops")
    checks.item(visited == scan_flops, "every scan flop on a chain",
                f"{len(visited)} of {len(scan_flops)}, spare flops left out")
    chained = sorted(visited & spare_flops)
    checks.item(not chained, "no spare flop on a chain", f"{len(chained)} of {len(spare_flops)} traced on a chain {chained[:3]}")

    check_spares(checks, spare_plan, plan, components, pins, nets, sizes, pin_cells, args.lef,
                 Path(args.used_spares) if args.used_spares else None)

    print(f"check: {'PASS' if not checks.failed else 'FAIL'}, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
