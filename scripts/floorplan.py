#!/usr/bin/env python3
"""Floorplan of henc from the netlist survey and the SRAM pin map."""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
MANUFACTURING_GRID = 0.005
SIDES = ("west", "east")
GAPS = ("west margin", "1-2", "2-3", "3-4", "4-5", "east margin")

# Turned orientations, as a map from the LEF's macro coordinates to the
# placed ones, with the LEF width w and height h
TURNED = {
    "R90": lambda x, y, w, h: (h - y, x),
    "R270": lambda x, y, w, h: (y, w - x),
    "MXR90": lambda x, y, w, h: (y, x),
    "MYR90": lambda x, y, w, h: (h - y, w - x),
}


def read_macro_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"MACRO\s+(\S+)", text).group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    pins = {}
    rings = {}
    for name, body in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", text, re.S):
        shapes = [(layer, tuple(map(float, rect))) for layer, *rect in
                  re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)]
        if not shapes:
            continue
        use = re.search(r"USE\s+(POWER|GROUND)", body)
        if use:
            rings[name] = (use.group(1), shapes)
        else:
            pins[name] = shapes[0][1]
    return macro, width, height, pins, rings


def turn(orient, rect, width, height):
    x1, y1 = TURNED[orient](rect[0], rect[1], width, height)
    x2, y2 = TURNED[orient](rect[2], rect[3], width, height)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def side_of(rect, width, height):
    x1, y1, x2, y2 = rect
    sides = {"south": y1, "north": height - y2, "west": x1, "east": width - x2}
    return min(sides, key=sides.get)


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


def snap(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def tracks_per_um(layers, usable):
    return usable * sum(share / pitch for _, pitch, share in layers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--survey", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--plan", required=True, help="JSON written for the checks")
    parser.add_argument("--tcl", required=True, help="Tcl written for the floorplan stage")
    parser.add_argument("--place-density", type=float, required=True, help="global placement's target density")
    parser.add_argument("--pad-sites", type=int, required=True, help="sites that global placement adds on each side of a cell")
    args = parser.parse_args()

    survey = json.loads(Path(args.survey).read_text())
    settings = tomllib.loads(Path(args.settings).read_text())
    views = {}
    for lef in args.lef:
        macro, width, height, pins, rings = read_macro_lef(lef)
        views[macro] = (width, height, pins, rings)

    # Find each slot's instance by name
    instances = survey["macros"]
    rows = settings["rows"]
    if sorted(rows) != ["north", "south"]:
        sys.exit(f"floorplan: the rows are north and south, found {sorted(rows)}")
    columns = len(rows["north"])
    if len(rows["south"]) != columns or columns != len(GAPS) - 1:
        sys.exit(f"floorplan: each row holds {len(GAPS) - 1} slots")
    slots = {}
    for row, names in rows.items():
        for column, short in enumerate(names):
            found = [name for name in instances if re.search(rf"(^|\.){short}(\.|$)", name)]
            if len(found) != 1:
                sys.exit(f"floorplan: {short} matches {found or 'no instance'}")
            slots[(row, column)] = found[0]
    unplaced = sorted(set(instances) - set(slots.values()))
    if unplaced:
        sys.exit(f"floorplan: no slot for {', '.join(unplaced)}")
    masters = {instances[name]["master"] for name in instances}
    if len(masters) != 1:
        sys.exit(f"floorplan: the rows hold one shape only, found {sorted(masters)}")
    master = masters.pop()
    if master not in views:
        sys.exit(f"floorplan: no LEF for {master}")
    lef_width, lef_height, pin_map, rings = views[master]
    # Turned, the macro stands as wide as the LEF's height
    macro_width, macro_height = lef_height, lef_width
    print(f"floorplan: {len(slots)} macros of {lef_width} x {lef_height} um, "
          f"turned to {macro_width} x {macro_height} um")

    # Take the outline frozen with the RTL, or derive it
    outline = settings["outline"]
    area = survey["macro_area_um2"] + survey["cell_area_um2"] / outline["utilization"]
    if "frozen_die_um" in outline:
        width, height = outline["frozen_die_um"]
        print(f"floorplan: outline frozen; the netlist would give {area / 1e6:.3f} mm2")
    else:
        height = snap(math.sqrt(area / outline["aspect"]), ROW_HEIGHT)
        width = snap(area / height, SITE_WIDTH)
    print(f"floorplan: cells {survey['cell_area_um2']:.0f} um2 after the scan swap, "
          f"macros {survey['macro_area_um2']:.0f} um2")
    print(f"floorplan: outline {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2, "
          f"macros {100 * survey['macro_area_um2'] / (width * height):.1f}%")

    # Turn each macro from its used pins
    # The edge with the most used pins faces the slot's data side. Of the two
    # turns that do so, the one that brings the used address and control pins
    # of the slot's port (0 unless named) to the centre strip wins. The north
    # row looks south to the strip, the south row north.
    centre_side = {"north": "south", "south": "north"}
    centre_port = settings.get("centre_port", {})
    placed = {}
    for (row, column), name in sorted(slots.items()):
        used = [pin for pin in instances[name]["used"] if pin in pin_map]
        lef_count = Counter(side_of(pin_map[pin], lef_width, lef_height) for pin in used)
        data_side = settings["data_side"][row][column]
        if data_side not in SIDES:
            sys.exit(f"floorplan: unknown data side {data_side}")
        port = centre_port.get(rows[row][column], 0)
        address = [pin for pin in used if re.match(rf"(addr|csb|web){port}\b", pin)]
        choices = []
        for orient in TURNED:
            side = {pin: side_of(turn(orient, pin_map[pin], lef_width, lef_height), macro_width, macro_height)
                    for pin in used}
            count = Counter(side.values())
            near = sum(side[pin] == centre_side[row] for pin in address)
            score = (count[data_side] == max(lef_count.values()), near, count[centre_side[row]], orient)
            choices.append((score, orient, side, count))
        score, orient, side, count = max(choices)
        if not score[0]:
            sys.exit(f"floorplan: no turn of {name} brings its heaviest edge to the {data_side}")
        nets = {}
        for pin in used:
            nets.setdefault(side[pin], set()).add(instances[name]["nets"][pin])
        placed[(row, column)] = {"instance": name, "orient": orient, "count": dict(count), "nets": nets}
        print(f"floorplan: {name} {row} row column {column + 1} {orient}, port {port} address to the centre, "
              f"used pins by side {dict(count)}")

    # Set the rows on the pin grid
    # The side pins of a turned macro lie on one grid along the side; a row
    # stands where that grid meets the met3 tracks.
    track_offset, track_pitch = settings["tracks"]["side_pin_track_um"]

    def pin_residue(orient):
        residues = Counter()
        for pin, rect in pin_map.items():
            box = turn(orient, rect, lef_width, lef_height)
            if side_of(box, macro_width, macro_height) in SIDES:
                residues[round(((box[1] + box[3]) / 2) % track_pitch, 3)] += 1
        return residues

    row_grid = {}
    for row in rows:
        residues = Counter()
        for column in range(columns):
            residues.update(pin_residue(placed[(row, column)]["orient"]))
        residue, aligned = residues.most_common(1)[0]
        row_grid[row] = round((track_offset - residue) % track_pitch, 3)
        print(f"floorplan: {row} row on y = {row_grid[row]} + k * {track_pitch} um, "
              f"{aligned} of {sum(residues.values())} side pins on met3 tracks")

    def grid_step(y, row, way):
        steps = (y - row_grid[row]) / track_pitch
        steps = math.ceil(steps - 1e-9) if way == "up" else math.floor(steps + 1e-9)
        return round(steps * track_pitch + row_grid[row], 3)

    strip = outline["edge_strip_um"]
    row_bottom = {"south": grid_step(strip, "south", "up"),
                  "north": grid_step(height - strip - macro_height, "north", "down")}

    # Lay the met5 pairs over the ring sides
    # The met4 sides of the turned ring run east to west. Each pair of them
    # (outer VSS and inner VDD) gets a pair of met5 straps at the same pitch
    # in both rows, so the rows move apart by whole pitches.
    supply = settings["supply"]
    strap_width = supply["strap_width_um"]
    ring_sides = set()
    for entry in placed.values():
        bars = []
        for use, shapes in rings.values():
            for layer, rect in shapes:
                box = turn(entry["orient"], rect, lef_width, lef_height)
                if layer == "met4" and box[2] - box[0] > box[3] - box[1]:
                    bars.append((round((box[1] + box[3]) / 2, 3), round(box[3] - box[1], 3), use))
        ring_sides.add(tuple(sorted(bars)))
    if len(ring_sides) != 1:
        sys.exit("floorplan: the turns put the met4 ring sides at different heights")
    bars = ring_sides.pop()
    if len(bars) != 4 or min(bar[1] for bar in bars) < strap_width:
        sys.exit(f"floorplan: expected two pairs of met4 ring sides wider than the straps, found {bars}")
    for _ in range(20):
        distance = round(row_bottom["north"] - row_bottom["south"], 3)
        count = round(distance / supply["strap_pitch_um"])
        pitch = distance / count
        if on_grid(pitch, MANUFACTURING_GRID):
            break
        row_bottom["north"] = round(row_bottom["north"] - track_pitch, 3)
    else:
        sys.exit("floorplan: no row distance gives a strap pitch on the manufacturing grid")
    strap_sets = []
    for low, high in ((bars[0], bars[1]), (bars[2], bars[3])):
        first = low[2]
        spacing = round(high[0] - low[0] - strap_width, 3)
        offset = round((row_bottom["south"] + low[0]) % pitch, 3)
        strap_sets.append({"starts_with": first, "offset": offset, "spacing": spacing})
    edges = sorted((s["offset"] + step * (strap_width + s["spacing"]) - strap_width / 2) % pitch
                   for s in strap_sets for step in (0, 1))
    gaps_between = [(edges[(i + 1) % len(edges)] - edges[i]) % pitch - strap_width for i in range(len(edges))]
    if min(gaps_between) < strap_width:
        sys.exit(f"floorplan: the met5 pairs crowd each other ({min(gaps_between):.2f} um apart)")
    print(f"floorplan: met5 pairs at a pitch of {pitch:.3f} um ({count} between the rows), "
          + ", ".join(f"{s['starts_with'].lower()} first at {s['offset']} um" for s in strap_sets))

    north_strip = round(height - row_bottom["north"] - macro_height, 3)
    south_strip = row_bottom["south"]
    strip_bottom = row_bottom["south"] + macro_height
    print(f"floorplan: rows at y {row_bottom['south']} and {row_bottom['north']}; centre strip "
          f"{row_bottom['north'] - strip_bottom:.2f} um, edge strips {south_strip:.2f} and {north_strip:.2f} um")
    if south_strip < 0 or north_strip < 0:
        sys.exit("floorplan: a row leaves the outline")

    # Size the gaps of each row by the signals that leave the facing edges
    # A net that reaches both edges of a gap counts once.
    track = settings["tracks"]
    along_gap = tracks_per_um(track["gap_layers"], track["usable"])
    least = track["least_gap_um"]
    pins = settings["pins"]
    extra = {("south", pins["bus_gap"]): pins["bus_signals"], ("south", pins["test_gap"]): pins["test_signals"]}
    column_x = {}
    gap_widths = {}
    gap_signals = {}
    for row in rows:
        signals = []
        for index, gap in enumerate(GAPS):
            nets = set()
            if index > 0:
                nets |= placed[(row, index - 1)]["nets"].get("east", set())
            if index < columns:
                nets |= placed[(row, index)]["nets"].get("west", set())
            signals.append(len(nets) + extra.get((row, gap), 0))
        need = [total / along_gap for total in signals]
        narrow = [value < least for value in need]
        free_width = width - columns * macro_width
        scale = (free_width - least * sum(narrow)) / sum(v for v, small in zip(need, narrow) if not small)
        widths = [least if small else value * scale for value, small in zip(need, narrow)]
        x = widths[0]
        column_x[row] = []
        for column in range(columns):
            column_x[row].append(round(snap(x, SITE_WIDTH), 3))
            x += macro_width + widths[column + 1]
        gap_widths[row] = {}
        gap_signals[row] = {}
        for index, gap in enumerate(GAPS):
            left = 0.0 if index == 0 else column_x[row][index - 1] + macro_width
            right = width if index == columns else column_x[row][index]
            gap_widths[row][gap] = round(right - left, 3)
            gap_signals[row][gap] = signals[index]
            print(f"floorplan: {row} row, gap {gap}: {signals[index]} signals need {need[index]:.1f} um, "
                  f"given {right - left:.1f} um")

    # Keep the columns that the chip top's abstract was made with
    frozen = settings.get("frozen_columns", {})
    for row in frozen:
        if row not in column_x or len(frozen[row]) != columns:
            sys.exit(f"floorplan: frozen columns of the {row} row do not match its {columns} slots")
        for column, (planned, kept) in enumerate(zip(column_x[row], frozen[row])):
            if abs(planned - kept) > 1e-6:
                print(f"floorplan: {row} row, column {column + 1} kept at x {kept} um (the gaps ask for {planned} um)")
        column_x[row] = [round(value, 3) for value in frozen[row]]

    for (row, column), entry in placed.items():
        entry.update({"row": row, "column": column + 1, "x": column_x[row][column], "y": row_bottom[row]})

    # Areas of the floorplan, for the regions, checks and congestion map
    halo = outline["halo_um"]
    centre = [0.0, round(strip_bottom + halo, 3), width, round(row_bottom["north"] - halo, 3)]
    areas = {"centre strip": centre}
    for row in rows:
        low, high = (0.0, south_strip) if row == "south" else (row_bottom["north"] + macro_height, height)
        areas[f"{row} edge strip"] = [0.0, round(low, 3), width, round(high, 3)]
        for index, gap in enumerate(GAPS):
            left = 0.0 if index == 0 else column_x[row][index - 1] + macro_width
            right = width if index == columns else column_x[row][index]
            areas[f"{row} row, gap {gap}"] = [round(left, 3), row_bottom[row], round(right, 3),
                                              round(row_bottom[row] + macro_height, 3)]

    # Keep the edge strips and the gaps beyond their mouths from the logic
    # The strips are too low for taps, and lose their rows. Cells deep in a
    # gap tie the pins on the two sides of a macro together, and the router
    # then crosses the macro, so the rows there serve the cells beside the
    # SRAM pins alone.
    rowless = []
    for row in rows:
        low, high = areas[f"{row} edge strip"][1], areas[f"{row} edge strip"][3]
        rowless.append({"reason": f"{row} edge strip", "box": [0.0, low, width, high]})
    keepouts = settings.get("keepouts", {})
    if "gap_mouth_um" in keepouts:
        for row in rows:
            for index, gap in enumerate(GAPS):
                mouth = keepouts["margin_mouth_um" if "margin" in gap else "gap_mouth_um"]

                # Close the mouth of a gap between two port 0 data edges
                sides = settings["data_side"][row]
                if 0 < index < columns and sides[index - 1] == "east" and sides[index] == "west":
                    mouth = keepouts.get("shared_gap_mouth_um", mouth)
                x1, _, x2, _ = areas[f"{row} row, gap {gap}"]
                if row == "north":
                    bottom = math.ceil((row_bottom[row] + mouth) / ROW_HEIGHT - 1e-9) * ROW_HEIGHT
                    box = [x1, round(bottom, 3), x2, height]
                else:
                    box = [x1, 0.0, x2, round(snap(strip_bottom - mouth, ROW_HEIGHT), 3)]
                rowless.append({"reason": f"{row} row, gap {gap}", "box": box})

    # Span of a gap of the south row, in x
    def gap_span(gap):
        index = GAPS.index(gap)
        return column_x["south"][index - 1] + macro_width, column_x["south"][index]

    # Unit regions
    # A region fills the centre strip from its west or east end, or stands as
    # a square on the strip's south edge centred over the bus pins, each box
    # sized at the given density for the unit's cells as global placement sees
    # them, each with its padding. The padding is free again once the cells
    # are legalized, and it takes the cells that join the region later (port
    # buffers, SRAM pin cells, clock gate copies and repair buffers).
    region_settings = settings.get("regions", {})
    if region_settings and region_settings["density"] >= args.place_density:
        sys.exit(f"floorplan: region density {region_settings['density']} is not below "
                 f"the placement's target of {args.place_density}")
    pad_area = 2 * args.pad_sites * SITE_WIDTH * ROW_HEIGHT
    reach = {"west": 0.0, "east": width}
    regions = []
    for unit in region_settings.get("unit", []):
        cell_area = sum(survey["units"].get(prefix, 0.0) for prefix in unit["prefixes"])
        cells = sum(survey["unit_cells"].get(prefix, 0) for prefix in unit["prefixes"])
        if cells == 0:
            sys.exit(f"floorplan: region {unit['name']} has no cells in the survey")
        area = cell_area + cells * pad_area
        side = {"centre west": "west", "centre east": "east", "over bus pins": "bus"}.get(unit["place"])
        if side is None:
            sys.exit(f"floorplan: unknown place {unit['place']}")
        span = area / region_settings["density"] / (centre[3] - centre[1])
        if side == "west":
            box = [reach["west"], centre[1], reach["west"] + span, centre[3]]
            reach["west"] += span
        elif side == "east":
            box = [reach["east"] - span, centre[1], reach["east"], centre[3]]
            reach["east"] -= span
        else:
            side_um = math.sqrt(area / region_settings["density"])
            bus_x1, bus_x2 = gap_span(pins["bus_gap"])
            middle_x = (bus_x1 + bus_x2) / 2
            box = [middle_x - side_um / 2, centre[1], middle_x + side_um / 2, centre[1] + side_um]
            if box[2] - box[0] > centre[3] - centre[1] or box[0] < 0 or box[2] > width:
                sys.exit(f"floorplan: region {unit['name']} does not fit over the bus pins")
        if reach["west"] > reach["east"] or any(other["boxes"][0][0] < box[2] and box[0] < other["boxes"][0][2]
                                                for other in regions):
            sys.exit(f"floorplan: region {unit['name']} does not fit the centre strip")
        regions.append({"name": unit["name"], "prefixes": unit["prefixes"], "type": region_settings["type"],
                        "boxes": [[round(v, 3) for v in box]], "cell_area_um2": round(cell_area, 1),
                        "cells": cells, "padded_area_um2": round(area, 1)})
        print(f"floorplan: region {unit['name']} ({cells} cells, {cell_area:.0f} um2, {area:.0f} um2 with "
              f"their padding) at density {region_settings['density']} in "
              f"({box[0]:.1f}, {box[1]:.1f})-({box[2]:.1f}, {box[3]:.1f})")

    # Pin sides
    # The bus and test pins take the span of their south-row gap.
    middle = (strip_bottom + row_bottom["north"]) / 2

    pin_groups = [
        {"group": "literal", "side": "west", "from": middle - pins["literal_span_um"] / 2,
         "to": middle + pins["literal_span_um"] / 2, "names": ["clk", "rst_n", "lit_*"]},
        {"group": "output", "side": "east", "from": middle - pins["output_span_um"] / 2,
         "to": middle + pins["output_span_um"] / 2, "names": ["out_*"]},
        {"group": "bus", "side": "south", "from": gap_span(pins["bus_gap"])[0], "to": gap_span(pins["bus_gap"])[1],
         "names": ["hclk", "hresetn", "ahb_*"]},
        {"group": "test", "side": "south", "from": gap_span(pins["test_gap"])[0], "to": gap_span(pins["test_gap"])[1],
         "names": ["scan_*", "test_mode"]},
    ]
    for group in pin_groups:
        group["from"], group["to"] = round(group["from"], 3), round(group["to"], 3)

    macros = []
    for _, entry in sorted(placed.items()):
        entry.pop("nets")
        macros.append(dict(entry, used_by_side=entry.pop("count")))
    plan = {
        "die": [0, 0, round(width, 3), round(height, 3)],
        "utilization": outline["utilization"], "aspect": outline["aspect"],
        "cell_area_um2": survey["cell_area_um2"], "macro_area_um2": survey["macro_area_um2"],
        "macro_size": [macro_width, macro_height],
        "orientations": sorted(TURNED),
        "halo_um": halo,
        "side_pin_grid": {row: [row_grid[row], track_pitch] for row in rows},
        "gaps": gap_widths, "gap_signals": gap_signals,
        "supply": {"pitch": round(pitch, 3), "width": strap_width, "sets": strap_sets},
        "areas": areas, "rowless": rowless, "macros": macros, "pins": pin_groups, "regions": regions,
    }
    Path(args.plan).write_text(json.dumps(plan, indent=2) + "\n")

    with open(args.tcl, "w") as out:
        out.write("# Floorplan written by scripts/floorplan.py\n\n")
        out.write(f"set die_area {{0 0 {width:.3f} {height:.3f}}}\n")
        out.write(f"set centre_strip {{{' '.join(f'{v:.3f}' for v in centre)}}}\n")
        out.write(f"set macro_halo {halo}\n")
        out.write(f"set macro_orients {{{' '.join(sorted(TURNED))}}}\n")
        out.write("set macro_places {\n")
        for entry in macros:
            out.write(f"  {{{entry['instance']} {entry['x']:.3f} {entry['y']:.3f} {entry['orient']}}}\n")
        out.write("}\n")
        out.write(f"set ring_strap_width {strap_width}\n")
        out.write(f"set ring_strap_pitch {pitch:.3f}\n")
        out.write("set ring_strap_sets {\n")
        for entry in strap_sets:
            out.write(f"  {{{entry['starts_with']} {entry['offset']:.3f} {entry['spacing']:.3f}}}\n")
        out.write("}\n")
        out.write("set rowless_areas {\n")
        for entry in rowless:
            out.write("  {%s}\n" % " ".join(f"{v:.3f}" for v in entry["box"]))
        out.write("}\n")
        out.write("set unit_regions {\n")
        for region in regions:
            boxes = " ".join("{" + " ".join(f"{v:.3f}" for v in box) + "}" for box in region["boxes"])
            out.write(f"  {{{region['name']} {region['type']} {{{' '.join(region['prefixes'])}}} {{{boxes}}}}}\n")
        out.write("}\n")
        out.write("set pin_groups {\n")
        for group in pin_groups:
            out.write(f"  {{{group['side']} {group['from']:.3f} {group['to']:.3f} {{{' '.join(group['names'])}}}}}\n")
        out.write("}\n")
    print(f"floorplan: plan written to {args.tcl}")


if __name__ == "__main__":
    main()
