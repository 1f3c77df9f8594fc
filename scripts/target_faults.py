#!/usr/bin/env python3
# ============================================================================
# target_faults.py : bad inputs for the target checks
# ============================================================================

import argparse
import glob
import os
import re
import sys


def halo(source, target, sensor):
    """Moves the first logic cell 2 um west of the sensor's origin."""
    component = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\).*)$")
    with open(source) as lines:
        text = lines.read().splitlines(keepends=True)
    origin = None
    for line in text:
        match = component.match(line)
        if match and match.group(2) == sensor:
            origin = int(match.group(4)), int(match.group(5))
            break
    if origin is None:
        sys.exit(f"no placed instance {sensor} in {source}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", "".join(text[:50]), re.MULTILINE)
    step = 2 * int(units.group(1)) if units else 2000

    moved = None
    for index, line in enumerate(text):
        match = component.match(line)
        if match and match.group(2) != sensor and "_ASAP7_75t_" in match.group(3) \
                and not re.match(r"(TAPCELL|FILLER|DECAP)", match.group(3)):
            text[index] = f"{match.group(1)}{origin[0] - step} {origin[1]}{match.group(6)}\n"
            moved = match.group(2)
            break
    if moved is None:
        sys.exit(f"no placed standard cell in {source}")
    with open(target, "w") as lines:
        lines.writelines(text)
    print(f"{moved} moved to ({origin[0] - step}, {origin[1]}), inside the halo of {sensor}")


def slvt(source, target):
    """Every RVT and LVT cell of a netlist turned into its SLVT twin."""
    with open(source) as netlist:
        text = netlist.read()
    text, count = re.subn(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", text)
    with open(target, "w") as netlist:
        netlist.write(text)
    print(f"{count} cells turned into SLVT")


def clock_leaf(source, target, cell):
    """The leaf buffer of the clock tree with the most loads given a weak cell."""
    with open(source) as netlist:
        text = netlist.read()
    leaves = re.findall(r"^\s*(\S+)\s+(clkbuf_leaf_\S+)\s*\(.*?\.Y\(([^)]+)\)", text, re.MULTILINE | re.DOTALL)
    if not leaves:
        sys.exit(f"no leaf buffer of the clock tree in {source}")
    loads = {name: len(re.findall(r"\(" + re.escape(net) + r"\)", text)) - 1 for _, name, net in leaves}
    master, name, _ = max(leaves, key=lambda leaf: loads[leaf[1]])
    text = re.sub(r"^(\s*)" + re.escape(master) + r"(\s+" + re.escape(name) + r"\s*\()", r"\g<1>" + cell + r"\2",
                  text, count=1, flags=re.MULTILINE)
    with open(target, "w") as netlist:
        netlist.write(text)
    print(f"{name} ({loads[name]} loads): {master} -> {cell}")


def capacitance(source, target, factor):
    """Every capacitance of a SPEF file multiplied by factor."""
    in_caps = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*D_NET"):
                fields = line.split()
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:g}\n"
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
            elif in_caps and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:g}"
                line = " ".join(fields) + "\n"
            out.write(line)
    print(f"capacitances of {source} multiplied by {factor:g}")


def latency(source, target, cycles):
    """Bench logs copied, with the latency of the first that gives one raised."""
    os.makedirs(target, exist_ok=True)
    logs = sorted(glob.glob(os.path.join(source, "run.*.log")))
    if not logs:
        sys.exit(f"no bench logs in {source}")
    changed = None
    for path in logs:
        with open(path, errors="replace") as log:
            text = log.read()
        if changed is None:
            text, count = re.subn(r"^FIGURE latency \d+", f"FIGURE latency {cycles}", text, count=1, flags=re.MULTILINE)
            changed = os.path.basename(path) if count else None
        with open(os.path.join(target, os.path.basename(path)), "w") as log:
            log.write(text)
    if changed is None:
        sys.exit(f"no latency figure in {source}")
    print(f"{changed}: latency set to {cycles}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("halo")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--sensor", default="u_sensor")
    command = commands.add_parser("slvt")
    command.add_argument("source")
    command.add_argument("target")
    command = commands.add_parser("clock-leaf")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--cell", default="HB1xp67_ASAP7_75t_R")
    command = commands.add_parser("capacitance")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--factor", type=float, default=10.0)
    command = commands.add_parser("latency")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("--cycles", type=int, default=12)
    args = parser.parse_args()

    if args.command == "halo":
        halo(args.source, args.target, args.sensor)
    elif args.command == "slvt":
        slvt(args.source, args.target)
    elif args.command == "clock-leaf":
        clock_leaf(args.source, args.target, args.cell)
    elif args.command == "capacitance":
        capacitance(args.source, args.target, args.factor)
    else:
        latency(args.source, args.target, args.cycles)


if __name__ == "__main__":
    main()
