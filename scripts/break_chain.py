#!/usr/bin/env python3
# ============================================================================
# break_chain.py : scan input of one chained flop tied low
# ============================================================================

import json
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: break_chain.py CHAINS_JSON NETLIST OUT")
    report_path, source, target = sys.argv[1:]

    with open(report_path) as handle:
        order = json.load(handle)["chains"][0]["order"]
    if not order:
        sys.exit("the first chain holds no flop")
    victim = order[len(order) // 2]

    with open(source) as handle:
        text = handle.read()
    header = re.compile(r"\s" + re.escape(victim) + r"\s*\(")
    start = header.search(text)
    if not start:
        sys.exit(f"{victim} not found in {source}")
    end = text.index(";", start.end())
    instance = text[start.end():end]
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", instance)
    if count != 1:
        sys.exit(f"{victim} has no single SI pin")

    with open(target, "w") as handle:
        handle.write(text[:start.end()] + cut + text[end:])
    print(f"{victim}: SI tied low, flop {len(order) // 2} of {len(order)}")


if __name__ == "__main__":
    main()
