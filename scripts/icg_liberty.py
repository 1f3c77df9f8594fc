#!/usr/bin/env python3
# ============================================================================
# icg_liberty.py : run-time sequential Liberty for OpenSTA
# ============================================================================
"""Write a copy of a kit's sequential Liberty in which the clock gates'
falling CLK to GCLK arc carries no when condition.

With that condition, OpenSTA passes no clock edge through an ICG whose SE is
held at 1 by case analysis, so in shift mode every register behind a clock
gate is left unclocked and its paths untimed. Sign-off times them. The copy
is written into the build folder at run time and is never committed.
"""

import argparse
import gzip
import re
import sys

CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
FALLING = re.compile(r'^\s*timing_type\s*:\s*combinational_fall\s*;')
GROUP = re.compile(r'^\s*(\w+)\s*\(')


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = read(args.source)
    kept, dropped, cells = [], 0, set()
    cell, group, falling = "", "", False
    for line in lines:
        found = CELL.match(line)
        if found:
            cell = found.group(1)
        found = GROUP.match(line)
        if found:
            group = found.group(1)
            falling = False
        if group == "timing" and FALLING.match(line):
            falling = True
        if cell.startswith("ICG") and group == "timing" and falling and CONDITION.match(line):
            dropped += 1
            cells.add(cell)
            continue
        kept.append(line)

    gates = {found.group(1) for found in map(CELL.match, lines) if found and found.group(1).startswith("ICG")}
    if not gates:
        sys.exit(f"icg_liberty: no ICG cell in {args.source}")
    if cells != gates or dropped != len(gates):
        sys.exit(f"icg_liberty: {dropped} conditions dropped in {sorted(cells)}, "
                 f"expected one in each of {sorted(gates)}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"icg_liberty: {args.output}, falling GCLK arc unconditioned in {len(gates)} clock gates")


if __name__ == "__main__":
    main()
