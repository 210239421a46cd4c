#!/usr/bin/env python3
"""Stop a layout stage on the messages that mean a broken set-up."""

import re
import sys
from pathlib import Path

# An SDC object that matches nothing, a clock that is not found, and
# endpoints or inputs that no constraint reaches.
RULES = [
    (r"\[WARNING STA-03(49|51|61|63|66)\]", "a constraint matches nothing"),
    (r"\[WARNING STA-3399\]", "a delay names no clock"),
    (r"There are \d+ unconstrained endpoints", "unconstrained endpoints"),
    (r"There are \d+ unclocked register", "unclocked registers"),
    (r"\[ERROR ", "an error"),
    (r"\[WARNING PDN-0(18[0-9]|232)\]", "a supply that is not connected"),
    (r"\[WARNING PSM-00(38|39|69)\]", "a supply that is not connected"),
]


def main():
    failed = False
    for log in sys.argv[1:]:
        path = Path(log)
        if not path.is_file():
            print(f"log check: {log} is missing")
            failed = True
            continue
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            for pattern, meaning in RULES:
                if re.search(pattern, line):
                    print(f"log check: {log}:{number}: {meaning}: {line.strip()}")
                    failed = True
        print(f"log check: {log} read")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
