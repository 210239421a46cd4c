#!/usr/bin/env python3
"""Memory list for the current memory release."""

import argparse
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

VIEWS = ("lef", "lib", "verilog", "gds", "spice")
WITHDRAWN = ("sky130_sram_2kbyte_1rw1r_32x512_8",)

# Antenna gate area given to every SRAM input pin, since the kit's LEF has none.
ANTENNA_GATE_AREA = 0.06


def shape_of(name, shapes):
    for shape in sorted(shapes, key=len, reverse=True):
        if name.startswith(shape):
            return shape
    return None


def add_antenna(text):
    out = []
    pin = None
    for line in text.splitlines(keepends=True):
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start:
            pin = start.group(1)
        out.append(line)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n")
            pin = None
    return "".join(out)


def hold_input_slew(text, limit):
    # The 0.04 ns limit on the address and mask buses is met by no cell at
    # the slow corner. Every data input is held to the given limit instead,
    # which a buffer placed beside the pin meets, so that the tables, which
    # end at 0.04 ns, are read as little past their end as the cells allow.
    text = re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    out = []
    group = None
    for line in text.splitlines(keepends=True):
        start = re.match(r"\s*(?:bus|pin)\s*\(\s*([A-Za-z_0-9]+)", line)
        if start:
            group = start.group(1)
        out.append(line)
        if group and not group.startswith("clk") and re.match(r"\s*direction\s*:\s*input\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}max_transition : {limit} ;\n")
            group = None
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the kit's SRAM folder")
    parser.add_argument("--out", required=True, help="run-time copy")
    parser.add_argument("--input-slew", type=float, required=True,
                        help="slew limit in ns on the SRAM inputs in the Liberty copy")
    args = parser.parse_args()

    kit = Path(args.kit)
    out = Path(args.out)
    if not (kit / "lef").is_dir():
        sys.exit(f"memory list: no LEF folder in {kit}")

    shapes = sorted(p.stem for p in (kit / "lef").glob("*.lef"))
    kept = [s for s in shapes if s not in WITHDRAWN]
    print(f"memory list: {len(shapes)} shapes in the kit, {len(kept)} kept")
    for shape in WITHDRAWN:
        print(f"memory list: withdrawn {shape}")

    # Build the copy beside the old one and swap it in at the end, so that a
    # run reading the old copy never sees half of a new one.
    final = out
    out = final.with_name(final.name + ".new")
    if out.exists():
        shutil.rmtree(out)
    digest = hashlib.sha256()
    for view in VIEWS:
        (out / view).mkdir(parents=True)
        for source in sorted((kit / view).iterdir()):
            shape = shape_of(source.name, shapes)
            if shape is None or shape in WITHDRAWN:
                continue
            target = out / view / source.name
            if view == "lef":
                target.write_text(add_antenna(source.read_text()))
            elif view == "lib":
                target.write_text(hold_input_slew(source.read_text(), args.input_slew))
            else:
                shutil.copyfile(source, target)
            digest.update(target.read_bytes())
            print(f"memory list: {view}/{source.name}")

    # Fail here rather than later if any view of a withdrawn shape got through.
    for path in out.rglob("*"):
        if any(shape in path.name for shape in WITHDRAWN):
            sys.exit(f"memory list: withdrawn shape left in {path}")
    for shape in kept:
        for view in ("lef", "lib", "verilog"):
            if not list((out / view).glob(f"{shape}*")):
                sys.exit(f"memory list: {shape} has no {view} view")

    (out / "memory_list.txt").write_text("".join(f"{s}\n" for s in kept))
    (out / "views.sha256").write_text(digest.hexdigest() + "\n")
    if final.exists():
        shutil.rmtree(final)
    out.rename(final)
    print(f"memory list: written to {final}")


if __name__ == "__main__":
    main()
