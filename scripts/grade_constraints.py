#!/usr/bin/env python3
"""Speed grade constraints

Writes the constraints of a faster grade from the product's by the core
clock's period. The literal port keeps the match stage's fixed budget in ns,
since its select and its sampling of ready are the same logic in every grade.
"""

import argparse
import pathlib
import sys


def substitute(text, edits, name):
    for old, new, count in edits:
        found = text.count(old)
        if found != count:
            sys.exit(f"grade constraints: {name} holds '{old}' {found} times, expected {count}")
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--grade", required=True, help="name of the grade, e.g. henc90")
    parser.add_argument("--period", required=True, help="core clock period in ns, as written")
    parser.add_argument("--literal-budget", required=True, help="literal port delay in ns, each way")
    parser.add_argument("--check", action="store_true", help="compare with the files in --out")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    out = pathlib.Path(args.out)
    grade = args.grade
    note = f"# Written by scripts/grade_constraints.py from {source}/%s; do not edit.\n"
    literal = "[expr {0.65 * $core_period}]"

    # Functional mode: period and the literal budget
    func = (source / "henc_func.sdc").read_text()
    func = substitute(func, [
        ("# Further-HENC functional mode\n",
         f"# Further-HENC functional mode, grade {grade}\n" + note % "henc_func.sdc", 1),
        ("set core_period 12.5\n", f"set core_period {args.period}\n", 1),
        (f"-max {literal} $literal_inputs", f"-max {args.literal_budget} $literal_inputs", 1),
        (f"-max {literal} [get_ports lit_ready]", f"-max {args.literal_budget} [get_ports lit_ready]", 1),
    ], "henc_func.sdc")

    # Scan shift runs at the same 20 MHz in every grade
    shift = (source / "henc_shift.sdc").read_text()
    shift = substitute(shift, [
        ("# Further-HENC scan shift mode\n",
         f"# Further-HENC scan shift mode, grade {grade}\n" + note % "henc_shift.sdc", 1),
    ], "henc_shift.sdc")

    # Layout constraints on the grade's functional mode
    flow = (source / "henc_flow.sdc").read_text()
    flow = substitute(flow, [
        ("# Further-HENC layout constraints\n",
         f"# Further-HENC layout constraints, grade {grade}\n" + note % "henc_flow.sdc", 1),
        ("source constraints/henc_func.sdc\n", f"source {out}/{grade}_func.sdc\n", 1),
    ], "henc_flow.sdc")

    # Write or compare
    written = {f"{grade}_func.sdc": func, f"{grade}_shift.sdc": shift, f"{grade}_flow.sdc": flow}
    stale = []
    for name, text in written.items():
        path = out / name
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
            continue
        out.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"grade constraints: wrote {path}")
    if stale:
        sys.exit(f"grade constraints: {', '.join(stale)} differ from what {source} gives; run make grade-constraints")
    if args.check:
        print(f"grade constraints: {len(written)} files of {grade} match {source}")


if __name__ == "__main__":
    main()
