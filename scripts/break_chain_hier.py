#!/usr/bin/env python3
# ============================================================================
# break_chain_hier.py : chains cut inside a top or a module copy
# ============================================================================

import argparse
import json
import re
import sys


def cut_flop(text, victim, where):
    header = re.compile(r"\s" + re.escape(victim) + r"\s*\(")
    start = header.search(text)
    if not start:
        sys.exit(f"{victim} not found in {where}")
    end = text.index(";", start.end())
    instance = text[start.end():end]
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", instance)
    if count != 1:
        sys.exit(f"{victim} has no single SI pin")
    return text[:start.end()] + cut + text[end:]


def module_text(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(name) + r"\b.*?^endmodule\b", text, flags=re.S | re.M)
    if not match:
        sys.exit(f"module {name} not found in {path}")
    return match.group()


def main():
    parser = argparse.ArgumentParser(description="Tie low the scan input of the middle flop of chains.")
    parser.add_argument("report", help="chain report of the tracer")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, nargs="+", default=[0])
    parser.add_argument("--module", nargs=2, metavar=("NETLIST", "OUT"),
                        help="netlist of the instantiated modules, and the file for the cut copies")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    inlined = report.get("inlined", {})
    with open(args.netlist) as handle:
        text = handle.read()
    copies = []

    for index in args.chain:
        order = report["chains"][index]["order"]
        if not order:
            sys.exit(f"chain {index} holds no flop")
        victim = order[len(order) // 2]
        position = f"flop {len(order) // 2} of {len(order)}"

        # A flop inside a module is cut in a renamed copy, used by its instance alone
        instance = next((name for name in inlined if victim.startswith(name + "/")), None)
        if instance is None:
            text = cut_flop(text, victim, args.netlist)
            print(f"chain {index}: {victim}: SI tied low, {position}")
            continue
        if not args.module:
            sys.exit(f"{victim} lies in module {inlined[instance]}, whose netlist is not given")
        module = inlined[instance]
        copy = f"{module}_cut_{len(copies)}"
        body = module_text(args.module[0], module)
        body = re.sub(r"^module\s+" + re.escape(module) + r"\b", f"module {copy}", body, count=1)
        copies.append(cut_flop(body, victim[len(instance) + 1:], args.module[0]))
        text, count = re.subn(r"(?m)^(\s*)" + re.escape(module) + r"(\s+" + re.escape(instance) + r"\s*\()",
                              r"\g<1>" + copy + r"\g<2>", text)
        if count != 1:
            sys.exit(f"instance {instance} of {module} not found in {args.netlist}")
        print(f"chain {index}: {victim}: SI tied low in {copy}, {position}")

    with open(args.out, "w") as handle:
        handle.write(text)
    if args.module:
        with open(args.module[1], "w") as handle:
            handle.write("\n\n".join(copies) + "\n")


if __name__ == "__main__":
    main()
