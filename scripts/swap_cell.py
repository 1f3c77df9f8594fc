#!/usr/bin/env python3
# ============================================================================
# swap_cell.py : one gate of a netlist given another cell
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: swap_cell.py NETLIST OUT FROM_CELL TO_CELL")
    source, target, from_cell, to_cell = sys.argv[1:]

    pattern = re.compile(r"^(\s+)" + re.escape(from_cell) + r"(\s+)(\S+)")
    swapped = None
    lines = []
    with open(source) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if swapped is None and match:
                swapped = match.group(3)
                line = match.group(1) + to_cell + line[len(match.group(1)) + len(from_cell):]
            lines.append(line)

    if swapped is None:
        sys.exit(f"no instance of {from_cell} in {source}")
    with open(target, "w") as netlist:
        netlist.writelines(lines)
    print(f"{swapped}: {from_cell} -> {to_cell}")


if __name__ == "__main__":
    main()
