#!/usr/bin/env python3
"""Content stamp of a stage's inputs."""

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE | =TEXT]...")
    stamp = Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        if item.startswith("="):
            digest.update(b"text\0" + item[1:].encode() + b"\0")
            continue
        path = Path(item)
        if not path.is_file():
            sys.exit(f"stamp: {stamp.stem}: missing input {item}")
        digest.update(b"file\0" + item.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    value = digest.hexdigest() + "\n"

    # Rewrite only on a change, so that make sees a new date only then.
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {stamp.stem} inputs changed")


if __name__ == "__main__":
    main()
