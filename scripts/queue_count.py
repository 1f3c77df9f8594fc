#!/usr/bin/env python3
# ============================================================================
# queue_count.py : queue count of a netlist, from its pause_queue port
# ============================================================================

# rxs_top has one pause bit for each queue, and rxs_slice one for each of
# its queues, with eight slices in the design. Every definition of the
# module in the files given must hold the expected count, and a missing
# module or port, or a declaration that cannot be read, fails.

import argparse
import re
import sys

SLICES = 8
PORT = "pause_queue"
SLICES_OF = {"rxs_top": 1, "rxs_slice": SLICES}

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S)")
DIRECTIONS = ("input", "output", "inout")
KINDS = ("wire", "reg", "logic", "tri", "signed", "unsigned")


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [match.group(1) for match in TOKEN.finditer(text)]


def range_width(tokens, path, module):
    """Width of a [H:L] range given as its five tokens, else an error."""
    if len(tokens) < 5 or tokens[0] != "[" or tokens[2] != ":" or tokens[4] != "]" \
            or not tokens[1].isdigit() or not tokens[3].isdigit():
        sys.exit(f"queue_count: {path}: {module}.{PORT}: range {' '.join(tokens[:5])} not read")
    high, low = int(tokens[1]), int(tokens[3])
    return abs(high - low) + 1, f"[{tokens[1]}:{tokens[3]}]"


def declaration(statement, path, module):
    """Direction and width of the port in one declaration, or None."""
    if not statement or statement[0] not in DIRECTIONS or PORT not in statement:
        return None
    rest = statement[1:]
    while rest and rest[0] in KINDS:
        rest = rest[1:]
    if rest and rest[0] == "[":
        width, text = range_width(rest, path, module)
        rest = rest[5:]
    else:
        width, text = 1, ""
    names = [token for token in rest if token != ","]
    if PORT not in names:
        sys.exit(f"queue_count: {path}: {module}: declaration of {PORT} not read: {' '.join(statement)}")
    return statement[0], width, text


def port_widths(path, top):
    """(width, range text) of the port in each definition of top in path."""
    with open(path) as handle:
        tokens = tokenize(handle.read())
    found = []
    for index, token in enumerate(tokens):
        if token != "module" or index + 1 >= len(tokens) or tokens[index + 1] != top:
            continue
        try:
            end = tokens.index("endmodule", index)
        except ValueError:
            sys.exit(f"queue_count: {path}: module {top} has no endmodule")

        # ANSI headers declare the ports in the list, split at commas
        header_end = tokens.index(";", index)
        header = tokens[index + 2:header_end]
        statements = []
        current = []
        for item in header:
            if item == "," and current and current[0] in DIRECTIONS and PORT in current:
                statements.append(current)
                current = []
            elif item in DIRECTIONS:
                statements.append(current)
                current = [item]
            elif item not in ("(", ")", "#"):
                current.append(item)
        statements.append(current)

        # Declarations in the body
        current = []
        for item in tokens[header_end + 1:end]:
            if item == ";":
                statements.append(current)
                current = []
            else:
                current.append(item)

        declared = [d for d in (declaration(s, path, top) for s in statements) if d]
        if not declared:
            sys.exit(f"queue_count: {path}: module {top} has no port {PORT}")
        if len(declared) > 1:
            sys.exit(f"queue_count: {path}: module {top} declares {PORT} {len(declared)} times")
        direction, width, text = declared[0]
        if direction != "output":
            sys.exit(f"queue_count: {path}: {top}.{PORT} is an {direction}, not an output")
        found.append((width, text))
    return found


def main():
    parser = argparse.ArgumentParser(description="queue count of rxs_top or rxs_slice in a netlist")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", choices=sorted(SLICES_OF), default="rxs_slice")
    parser.add_argument("--expect", type=int, required=True, help="the product's queue count")
    args = parser.parse_args()

    status = 0
    definitions = 0
    for path in args.netlists:
        for width, text in port_widths(path, args.top):
            definitions += 1
            queues = width * SLICES_OF[args.top]
            print(f"queues: {queues} in {path} ({PORT}{text} of {args.top})")
            if queues != args.expect:
                print(f"error: {path}: {args.top} holds {queues} queues, the product has {args.expect}")
                status = 1
    if definitions == 0:
        sys.exit(f"queue_count: no module {args.top} in {' '.join(args.netlists)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
