#!/usr/bin/env python3
"""Floorplan of henc from the netlist survey and the SRAM pin map."""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72


def read_macro_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"MACRO\s+(\S+)", text).group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    pins = {}
    for name, body in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", text, re.S):
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if rect:
            pins[name] = tuple(map(float, rect.groups()))
    return macro, width, height, pins


def edge_of(rect, width, height):
    x1, y1, x2, y2 = rect
    sides = {"south": y1, "north": height - y2, "west": x1, "east": width - x2}
    return min(sides, key=sides.get)


FLIP = {
    "R0": {"south": "south", "north": "north", "west": "west", "east": "east"},
    "MX": {"south": "north", "north": "south", "west": "west", "east": "east"},
    "MY": {"south": "south", "north": "north", "west": "east", "east": "west"},
}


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
    args = parser.parse_args()

    survey = json.loads(Path(args.survey).read_text())
    settings = tomllib.loads(Path(args.settings).read_text())
    views = {}
    for lef in args.lef:
        macro, width, height, pins = read_macro_lef(lef)
        views[macro] = (width, height, pins)

    # Find each slot's instance by name
    instances = survey["macros"]
    slots = {}
    for row, names in settings["rows"].items():
        for column, short in enumerate(names):
            if not short:
                continue
            found = [name for name in instances if re.search(rf"(^|\.){short}(\.|$)", name)]
            if len(found) != 1:
                sys.exit(f"floorplan: {short} matches {found or 'no instance'}")
            slots[found[0]] = (row, column)
    unplaced = sorted(set(instances) - set(slots))
    if unplaced:
        sys.exit(f"floorplan: no slot for {', '.join(unplaced)}")
    masters = {instances[name]["master"] for name in instances}
    if len(masters) != 1:
        sys.exit(f"floorplan: the rows hold one shape only, found {sorted(masters)}")
    master = masters.pop()
    if master not in views:
        sys.exit(f"floorplan: no LEF for {master}")
    macro_width, macro_height, pin_map = views[master]
    print(f"floorplan: {len(slots)} macros of {macro_width} x {macro_height} um")

    # Derive the outline, or take the one frozen with the RTL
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

    # Share the free height among the channels by their track counts
    track = settings["tracks"]
    along_channel = tracks_per_um(track["channel_layers"], track["usable"])
    along_gap = tracks_per_um(track["gap_layers"], track["usable"])
    channels = settings["channels"]
    need = {name: c["signals"] / along_channel + c["cell_rows"] * ROW_HEIGHT for name, c in channels.items()}
    free_height = height - 3 * macro_height - outline["north_strip_um"]
    if free_height <= 0:
        sys.exit("floorplan: the rows do not fit the outline")
    scale = free_height / sum(need.values())
    channel_width = {name: need[name] * scale for name in need}
    for name in channels:
        print(f"floorplan: channel {name}: {channels[name]['signals']} signals and {channels[name]['cell_rows']} rows "
              f"need {need[name]:.1f} um, given {channel_width[name]:.1f} um")

    gaps = settings["gaps"]
    gap_need = {name: signals / along_gap for name, signals in gaps.items()}
    free_width = width - 4 * macro_width
    if free_width <= 0:
        sys.exit("floorplan: the columns do not fit the outline")
    least = track["least_gap_um"]
    narrow = {name for name in gaps if gap_need[name] < least}
    gap_scale = (free_width - least * len(narrow)) / sum(gap_need[name] for name in gaps if name not in narrow)
    gap_width = {name: least if name in narrow else gap_need[name] * gap_scale for name in gaps}
    for name in gaps:
        print(f"floorplan: gap {name}: {gaps[name]} signals need {gap_need[name]:.1f} um, "
              f"given {gap_width[name]:.1f} um")

    # Place the columns and rows
    column_x = []
    x = gap_width["west"]
    for name in ("g12", "g23", "g34", None):
        column_x.append(snap(x, SITE_WIDTH))
        if name:
            x += macro_width + gap_width[name]
    grid = outline["top_edge_grid_um"]
    offset = outline["top_edge_offset_um"]

    def top_on_grid(top, way):
        steps = (top - offset) / grid
        steps = {"down": math.floor(steps + 1e-9), "nearest": round(steps), "up": math.ceil(steps - 1e-9)}[way]
        return steps * grid + offset

    # Hang the rows from the north edge
    row_bottom = {}
    # Channel S takes what the snap of the top edges leaves.
    row_bottom["north"] = round(top_on_grid(height - outline["north_strip_um"], "down") - macro_height, 3)
    row_bottom["middle"] = round(top_on_grid(row_bottom["north"] - channel_width["A"], "nearest") - macro_height, 3)
    row_bottom["south"] = round(top_on_grid(row_bottom["middle"] - channel_width["B"], "nearest") - macro_height, 3)
    north_strip = height - row_bottom["north"] - macro_height
    channel_width["A"] = row_bottom["north"] - row_bottom["middle"] - macro_height
    channel_width["B"] = row_bottom["middle"] - row_bottom["south"] - macro_height
    channel_width["S"] = row_bottom["south"]
    print(f"floorplan: rows at y {row_bottom['south']}, {row_bottom['middle']}, {row_bottom['north']}; "
          f"channels A {channel_width['A']:.2f}, B {channel_width['B']:.2f}, S {channel_width['S']:.2f} um, "
          f"north strip {north_strip:.2f} um")
    if row_bottom["south"] < 0:
        sys.exit("floorplan: the south row leaves the outline")
    if north_strip < 0:
        sys.exit("floorplan: the north row leaves the outline")

    # Orient each macro from its used pins
    # Vertically the edge with more used pins faces the channel that the
    # slot's or the row's setting names, south unless given. Sideways a row either alternates, so
    # that the heavier sides face the margins and the centre gap and the gaps
    # beside the centre take only light sides, or turns every heavier side
    # towards the centre of the die. The vertical choice wins where the two
    # would need a turn of 180 degrees.
    placements = []
    facing = {}
    vertical = settings.get("facing", {})
    for name, (row, column) in sorted(slots.items(), key=lambda item: (item[1][0], item[1][1])):
        used = instances[name]["used"]
        count = {"south": 0, "north": 0, "west": 0, "east": 0}
        for pin in used:
            if pin in pin_map:
                count[edge_of(pin_map[pin], macro_width, macro_height)] += 1
        short = settings["rows"][row][column]
        heavy_edge = vertical.get(short, vertical.get(row, "south"))
        if heavy_edge not in ("south", "north"):
            sys.exit(f"floorplan: unknown facing {heavy_edge}")
        light_edge = {"south": "north", "north": "south"}[heavy_edge]
        rule = settings["orientation"][row]
        if rule == "alternate":
            want_side = "west" if column in (0, 2) else "east"
        elif rule == "centre":
            want_side = "east" if column in (0, 1) else "west"
        else:
            sys.exit(f"floorplan: unknown orientation rule {rule}")
        choices = []
        for orient, flip in FLIP.items():
            placed = {flip[edge]: n for edge, n in count.items()}
            score = (placed[heavy_edge] - placed[light_edge],
                     placed[want_side] - placed[{"west": "east", "east": "west"}[want_side]])
            choices.append((score, orient == "R0", orient))
        orient = max(choices)[2]
        placed = {FLIP[orient][edge]: n for edge, n in count.items()}
        facing[(row, column)] = "west" if placed["west"] > placed["east"] else "east"
        placements.append({
            "instance": name, "row": row, "column": column + 1, "orient": orient,
            "x": round(column_x[column], 3), "y": row_bottom[row],
            "used_by_edge": count,
        })
        print(f"floorplan: {name} row {row} column {column + 1} at ({column_x[column]:.2f}, {row_bottom[row]:.2f}) "
              f"{orient}, used pins {count}")

    # Keep-outs
    halo = outline["halo_um"]
    blockages = []
    blockages.append({"kind": "empty", "reason": "north strip, no rows",
                      "box": [0, row_bottom["north"] + macro_height, width, height]})
    # Gaps that only light sides face serve as routes: soft, so that only
    # repair buffers go there
    for row in ("north", "middle", "south"):
        y1 = row_bottom[row]
        y2 = y1 + macro_height
        for left in range(3):
            if (row, left) not in facing or (row, left + 1) not in facing:
                continue
            if facing[(row, left)] == "east" or facing[(row, left + 1)] == "west":
                continue
            x1 = column_x[left] + macro_width + halo
            x2 = column_x[left + 1] - halo
            blockages.append({"kind": "soft", "reason": f"gap {left + 1}-{left + 2} {row}", "box": [x1, y1, x2, y2]})
    # Rows and strips that the settings keep for routing and repair buffers
    keep = settings.get("keepouts", {})
    if keep.get("soft_channel_s_under_macros"):
        for name, (row, column) in slots.items():
            if row == "south":
                x1 = column_x[column]
                blockages.append({"kind": "soft", "reason": f"channel S under column {column + 1}",
                                  "box": [x1, 0.0, x1 + macro_width, row_bottom["south"]]})

    # Unit regions
    # Open areas: the south row's inner slots when they are empty, else each
    # run of empty slots of the middle row, between the north and south rows.
    # Regions fill an area from its outer end, west or east, each box sized
    # for the unit's cells at the given density and kept clear of the area's
    # edge by the margin. With one area, the strip left between the two fills
    # joins the regions that ask for the centre. A channel's band may be cut
    # to a span of columns (column 1 starts at the west edge, column 4 ends at
    # the east edge).
    rows = settings["rows"]
    if not rows["south"][1] and not rows["south"][2]:
        open_row = "south"
        areas = [[column_x[0] + macro_width + halo, 0.0, column_x[3] - halo, row_bottom["middle"] - halo]]
    else:
        open_row = "middle"
        areas = []
        column = 0
        while column < 4:
            if rows["middle"][column]:
                column += 1
                continue
            start = column
            while column < 4 and not rows["middle"][column]:
                column += 1
            x1 = 0.0 if start == 0 else column_x[start - 1] + macro_width + halo
            x2 = width if column == 4 else column_x[column] - halo
            areas.append([x1, row_bottom["south"] + macro_height + halo, x2, row_bottom["north"] - halo])
    if not areas:
        sys.exit("floorplan: no open area for the logic")
    for area_box in areas:
        print(f"floorplan: open area in the {open_row} row, "
              f"({area_box[0]:.1f}, {area_box[1]:.1f})-({area_box[2]:.1f}, {area_box[3]:.1f})")
    middle_top = row_bottom["middle"] + macro_height + halo
    channel_band = {"A": (middle_top, row_bottom["north"] - halo),
                    "B": (row_bottom["south"] + macro_height + halo, row_bottom["middle"] - halo),
                    "S": (0.0, row_bottom["south"] - halo)}
    region_settings = settings.get("regions", {})
    reach = {"west": areas[0][0] + region_settings.get("margin_west_um", 0.0),
             "east": areas[-1][2] - region_settings.get("margin_east_um", 0.0)}
    regions = []
    strip_takers = []
    for unit in region_settings.get("unit", []):
        places = unit.get("places", [unit.get("place")])
        area = sum(survey.get("units", {}).get(prefix, 0.0) for prefix in unit["prefixes"])
        for other in region_settings.get("unit", []):
            for claimed in other["prefixes"]:
                if any(claimed.startswith(prefix + ".") for prefix in unit["prefixes"]):
                    area -= survey.get("units", {}).get(claimed, 0.0)
        boxes = []
        for place in places:
            words = str(place).split()
            if place in ("centre west", "centre east"):
                side = words[1]
                area_box = areas[0] if side == "west" else areas[-1]
                span = area / region_settings["density"] / (area_box[3] - area_box[1])
                if side == "west":
                    boxes.append([reach["west"], area_box[1], reach["west"] + span, area_box[3]])
                    reach["west"] += span
                    if reach["west"] > area_box[2]:
                        sys.exit(f"floorplan: region {unit['name']} does not fit its open area")
                else:
                    boxes.append([reach["east"] - span, area_box[1], reach["east"], area_box[3]])
                    reach["east"] -= span
                    if reach["east"] < area_box[0]:
                        sys.exit(f"floorplan: region {unit['name']} does not fit its open area")
            elif place == "north":
                boxes.append([0.0, middle_top, width, height])
            elif place == "south" and open_row == "south":
                boxes += [[0.0, 0.0, areas[0][0], areas[0][3]], [areas[0][2], 0.0, width, areas[0][3]]]
                strip_takers.append(len(regions))
            elif place == "centre":
                strip_takers.append(len(regions))
            elif words[0] == "channel" and len(words) in (2, 4) and words[1] in channel_band:
                first, last = (1, 4) if len(words) == 2 else map(int, words[3].split("-"))
                x1 = 0.0 if first == 1 else column_x[first - 1]
                x2 = width if last == 4 else column_x[last - 1] + macro_width
                boxes.append([x1, channel_band[words[1]][0], x2, channel_band[words[1]][1]])
            elif words[0] == "gap" and len(words) == 2 and words[1] in ("1-2", "2-3", "3-4"):
                left = int(words[1][0]) - 1
                boxes.append([column_x[left] + macro_width + halo, channel_band["B"][0],
                              column_x[left + 1] - halo, channel_band["A"][1]])
            else:
                sys.exit(f"floorplan: unknown place {place}")
        regions.append({"name": unit["name"], "prefixes": unit["prefixes"], "type": region_settings["type"],
                        "boxes": [[round(v, 3) for v in box] for box in boxes], "area_um2": round(area, 1)})
    if len(areas) == 1:
        if reach["west"] > reach["east"]:
            sys.exit("floorplan: the regions of the open area overlap")
        if reach["east"] - reach["west"] > 1.0:
            strip = [round(v, 3) for v in (reach["west"], areas[0][1], reach["east"], areas[0][3])]
            for index in strip_takers:
                regions[index]["boxes"].append(strip)
    for region in regions:
        if not region["boxes"]:
            sys.exit(f"floorplan: region {region['name']} has no box")
        print(f"floorplan: region {region['name']} ({region['area_um2']:.0f} um2 of cells) in "
              + ", ".join(f"({b[0]:.1f}, {b[1]:.1f})-({b[2]:.1f}, {b[3]:.1f})" for b in region["boxes"]))

    # Pin sides
    bands = {"A": (row_bottom["middle"] + macro_height, row_bottom["north"]),
             "B": (row_bottom["south"] + macro_height, row_bottom["middle"])}
    literal = bands[settings["pins"]["literal"]]
    output = bands[settings["pins"]["output"]]
    # The bus and test pins take the south centre when it is open, else the
    # south row's gaps that the settings name
    def gap_span(name):
        left = int(name[0]) - 1
        return (column_x[left] + macro_width, column_x[left + 1])

    if open_row == "south":
        middle_x = (column_x[1] + column_x[2] + macro_width) / 2
        bus = (middle_x, column_x[2] + macro_width)
        test = (column_x[1], middle_x)
    else:
        bus = gap_span(settings["pins"]["bus_gap"])
        test = gap_span(settings["pins"]["test_gap"])
    pins = [
        {"group": "literal", "side": "west", "from": literal[0], "to": literal[1],
         "names": ["clk", "rst_n", "lit_*"]},
        {"group": "output", "side": "east", "from": output[0], "to": output[1],
         "names": ["out_*"]},
        {"group": "bus", "side": "south", "from": bus[0], "to": bus[1],
         "names": ["hclk", "hresetn", "ahb_*"]},
        {"group": "test", "side": "south", "from": test[0], "to": test[1],
         "names": ["scan_*", "test_mode"]},
    ]

    plan = {
        "die": [0, 0, round(width, 3), round(height, 3)],
        "utilization": outline["utilization"], "aspect": outline["aspect"],
        "cell_area_um2": survey["cell_area_um2"], "macro_area_um2": survey["macro_area_um2"],
        "channels": {name: round(value, 2) for name, value in channel_width.items()},
        "gaps": {name: round(value, 2) for name, value in gap_width.items()},
        "halo_um": halo, "north_strip_um": round(north_strip, 3),
        "open_areas": {"row": open_row, "boxes": [[round(v, 3) for v in box] for box in areas]},
        "macros": placements, "blockages": blockages, "pins": pins, "regions": regions,
    }
    Path(args.plan).write_text(json.dumps(plan, indent=2) + "\n")

    with open(args.tcl, "w") as out:
        out.write("# Floorplan written by scripts/floorplan.py\n\n")
        out.write(f"set die_area {{0 0 {width:.3f} {height:.3f}}}\n")
        out.write(f"set macro_halo {halo}\n")
        out.write("set macro_places {\n")
        for p in placements:
            out.write(f"  {{{p['instance']} {p['x']:.3f} {p['y']:.3f} {p['orient']}}}\n")
        out.write("}\n")
        out.write("set empty_strips {\n")
        for b in blockages:
            if b["kind"] == "empty":
                out.write("  {%s}\n" % " ".join(f"{v:.3f}" for v in b["box"]))
        out.write("}\n")
        out.write("set soft_blockages {\n")
        for b in blockages:
            if b["kind"] == "soft":
                out.write("  {%s}\n" % " ".join(f"{v:.3f}" for v in b["box"]))
        out.write("}\n")
        out.write("set unit_regions {\n")
        for r in regions:
            boxes = " ".join("{" + " ".join(f"{v:.3f}" for v in box) + "}" for box in r["boxes"])
            out.write(f"  {{{r['name']} {r['type']} {{{' '.join(r['prefixes'])}}} {{{boxes}}}}}\n")
        out.write("}\n")
        out.write("set pin_groups {\n")
        for p in pins:
            out.write(f"  {{{p['side']} {p['from']:.3f} {p['to']:.3f} {{{' '.join(p['names'])}}}}}\n")
        out.write("}\n")
    print(f"floorplan: plan written to {args.tcl}")


if __name__ == "__main__":
    main()
