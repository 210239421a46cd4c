#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the technology's layer map
    # Every macro is taken from the GDS files by name, because the SRAM's LEF
    # has no FOREIGN statement and would otherwise be drawn from its abstract.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    print(f"merge: reading {args.def_file}")
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: no cell {args.top} in {args.def_file}")

    # Check that every placed cell has a drawn layout, not only its abstract
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            missing.append(cell.name)
    if missing:
        for name in sorted(missing)[:20]:
            print(f"merge: no layout for {name}")
        sys.exit(f"merge: {len(missing)} cells without a layout")

    # Copy the top's pin shapes onto the drawing datatype
    # The DEF gives its pins on the pin datatype only, so that a wire that
    # stops at a pin would leave the drawing open there.
    copied = 0
    for info in layout.layer_infos():
        if info.datatype != 16 or info.layer not in (68, 69, 70, 71, 72):
            continue
        source = layout.layer(info)
        target = layout.layer(db.LayerInfo(info.layer, 20))
        shapes = top.shapes(source)
        copied += shapes.size()
        top.shapes(target).insert(shapes)
    print(f"merge: {len(top.called_cells())} cells under {args.top}, {copied} pin shapes copied to drawing")

    layout.write(args.out)
    print(f"merge: wrote {args.out}")


if __name__ == "__main__":
    main()
