#!/usr/bin/env python3
# Late decode copy of the bus slave

import argparse
import re
import sys

HEADER = re.compile(r"^([ \t]*)always_ff\s*@\s*\(([^)]*)\)", re.MULTILINE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
REQ_WRITE = re.compile(r"(?<![\w.])req\s*<=")
CORE_READ = re.compile(r"(?<![\w.])core_read\b")


def fail(text):
    print(f"[skew] FAIL: {text}")
    sys.exit(1)


def skip_space(code, position):
    while position < len(code) and code[position].isspace():
        position += 1
    return position


def statement_end(code, start):
    """Return the offset just past the statement at start, or None."""
    position = skip_space(code, start)
    word = re.match(r"\w+", code[position:])
    word = word.group(0) if word else ""

    # Blocks and case statements
    if word in ("begin", "case", "casez", "casex", "unique", "priority"):
        opener, closer = ("begin", "end") if word == "begin" else ("case[zx]?", "endcase")
        depth = 0
        for match in re.finditer(rf"\b({opener}|{closer})\b", code[position:]):
            depth += -1 if match.group(1) == closer else 1
            if depth == 0:
                return position + match.end()
        return None

    # If and else, with the condition skipped by its parentheses
    if word == "if":
        position = skip_space(code, position + 2)
        if position >= len(code) or code[position] != "(":
            return None
        depth = 0
        for index in range(position, len(code)):
            depth += {"(": 1, ")": -1}.get(code[index], 0)
            if depth == 0:
                break
        else:
            return None
        end = statement_end(code, index + 1)
        if end is None:
            return None
        after = skip_space(code, end)
        if re.match(r"else\b", code[after:]):
            return statement_end(code, after + 4)
        return end

    # Any other statement runs to its semicolon
    end = code.find(";", position)
    return None if end < 0 else end + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--delay", default="80ps")
    args = parser.parse_args()

    if not re.fullmatch(r"\d+(\.\d+)?(fs|ps|ns)", args.delay):
        fail(f"delay {args.delay} is not a time literal such as 80ps")
    try:
        with open(args.source) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.source}: {error.strerror}")

    # Blank the comments, keeping every offset
    code = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)

    # Find the one always_ff that assigns req
    blocks = []
    for header in HEADER.finditer(code):
        end = statement_end(code, header.end())
        if end is None:
            fail(f"the always_ff at line {code.count(chr(10), 0, header.start()) + 1} "
                 f"of {args.source} has a body that cannot be read")
        if REQ_WRITE.search(code, header.end(), end):
            blocks.append((header, end))
    if len(blocks) != 1:
        fail(f"{len(blocks)} always_ff blocks assign req in {args.source}, expected exactly one")
    header, body_end = blocks[0]
    line = code.count("\n", 0, header.start()) + 1

    # Check that the toggle is launched by the read decode
    uses = [match.start() for match in CORE_READ.finditer(code, header.end(), body_end)]
    if not uses:
        fail(f"the request toggle at line {line} of {args.source} does not use core_read")
    if not re.search(r"\blogic\b[^;]*\bcore_read\b", code) or not re.search(r"\bassign\s+core_read\s*=", code):
        fail(f"core_read is not declared and assigned as a net in {args.source}")
    late = "core_read_late"
    if re.search(rf"\b{late}\b", code):
        fail(f"{late} is already a name in {args.source}")

    # Rename the read decode in the toggle block alone, leaving its comments
    block = text[header.start():body_end]
    for position in reversed(uses):
        offset = position - header.start()
        block = block[:offset] + late + block[offset + len("core_read"):]

    # Drive the late copy just above the block
    indent = header.group(1)
    declaration = (f"{indent}logic {late};\n"
                   f"{indent}assign #{args.delay} {late} = core_read;\n\n")
    copy = text[:header.start()] + declaration + block + text[body_end:]
    try:
        with open(args.copy, "w") as handle:
            handle.write(copy)
    except OSError as error:
        fail(f"cannot write {args.copy}: {error.strerror}")
    print(f"[skew] the read decode reaches the request toggle at line {line} of {args.source} "
          f"{args.delay} after every other flop, in {args.copy}")


if __name__ == "__main__":
    main()
