#!/usr/bin/env python3
# Reset skew copy of the register file

import argparse
import re
import sys

HEADER = re.compile(r"^([ \t]*)always_ff\s*@\s*\(([^)]*)\)", re.MULTILINE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
ACK_WRITE = re.compile(r"(?<![\w.])ack\s*<=")
EDGE = re.compile(r"\b(posedge|negedge)\s+(\w+)")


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
    parser.add_argument("--delay", default="40ps")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # Blank the comments, keeping every offset
    code = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)

    # Find the one always_ff that assigns ack
    blocks = []
    for header in HEADER.finditer(code):
        end = statement_end(code, header.end())
        if end is None:
            fail(f"the always_ff at line {code.count(chr(10), 0, header.start()) + 1} "
                 f"of {args.source} has a body that cannot be read")
        if ACK_WRITE.search(code, header.end(), end):
            blocks.append((header, end))
    if len(blocks) != 1:
        fail(f"{len(blocks)} always_ff blocks assign ack in {args.source}, expected exactly one")
    header, body_end = blocks[0]
    body = code[header.end():body_end]

    # Take as the asynchronous reset every edge signal that the body tests
    resets = [signal for _, signal in EDGE.findall(header.group(2))
              if re.search(rf"\b{signal}\b", body)]
    if not resets:
        print(f"[skew] the ack flop in {args.source} has no asynchronous reset "
              f"(@({header.group(2).strip()})), so the copy is the source unchanged")
        with open(args.copy, "w") as handle:
            handle.write(text)
        return
    if len(resets) > 1:
        fail(f"the ack flop has more than one asynchronous reset: {', '.join(resets)}")
    reset = resets[0]

    # Delay the reset into that flop alone
    late = f"{reset}_late"
    if re.search(rf"\b{late}\b", text):
        fail(f"{late} is already a name in {args.source}")
    indent = header.group(1)
    sensitivity = re.sub(rf"\b{reset}\b", late, header.group(2))
    block = f"{indent}always_ff @({sensitivity})" + re.sub(rf"\b{reset}\b", late, text[header.end():body_end])
    declaration = (f"{indent}logic {late};\n"
                   f"{indent}assign #{args.delay} {late} = {reset};\n\n")
    copy = text[:header.start()] + declaration + block + text[body_end:]
    with open(args.copy, "w") as handle:
        handle.write(copy)
    print(f"[skew] the ack flop is reset by {reset}, which reaches it {args.delay} "
          f"later than every other flop of {args.source} in {args.copy}")


if __name__ == "__main__":
    main()
