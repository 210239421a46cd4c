#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports turned into wires."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST COPY PORT...")
    source, target, ports = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3:]
    text = source.read_text()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop ports: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop ports: {port} is no port of {source}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?\\?{re.escape(port)}\s*;)", r"\1wire\2",
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop ports: no output declaration of {port}")
        print(f"drop ports: {port} is now a wire")
    target.write_text(text)


if __name__ == "__main__":
    main()
