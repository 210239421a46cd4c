#!/usr/bin/env python3
"""Design description of a patched copy of the RTL."""

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_design.py DESIGN_JSON RTL_COPY OUT_JSON")
    design = json.loads(Path(sys.argv[1]).read_text())
    copy = Path(sys.argv[2])
    files = []
    for name in design["files"]:
        path = Path(name)
        if path.parts[0] != "rtl":
            sys.exit(f"eco design: {name} is not under rtl/")
        patched = copy / Path(*path.parts[1:])
        if not patched.is_file():
            sys.exit(f"eco design: no patched copy of {name} in {copy}")
        files.append(str(patched))
    design["files"] = files
    Path(sys.argv[3]).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco design: {len(files)} files from {copy}")


if __name__ == "__main__":
    main()
