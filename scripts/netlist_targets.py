#!/usr/bin/env python3
# ============================================================================
# netlist_targets.py : threshold shares and macro counts of the netlists
# ============================================================================

import argparse
import collections
import os
import re
import sys

# Eight slices of six SRAMs each
SRAMS_FLAT = 48
SLVT_LIMIT = 0.32

INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(path):
    """Cells of each master in the first module of a netlist."""
    counts = collections.Counter()
    with open(path, errors="replace") as netlist:
        for line in netlist:
            if line.startswith("endmodule"):
                break
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                counts[match.group(1)] += 1
    return counts


def thresholds(counts):
    shares = collections.Counter()
    for master, number in counts.items():
        match = THRESHOLD.search(master)
        if match and not PHYSICAL.match(master):
            shares[match.group(1)] += number
    return shares


def line(name, value, limit, passed):
    text = f"{value:.3f}" if isinstance(value, float) else str(value)
    print(f"TARGET netlist.{name} {text} {limit} {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="netlist of rxs_slice")
    parser.add_argument("--top", required=True, help="netlist of rxs_top")
    parser.add_argument("--block", default="rxs_slice")
    parser.add_argument("--sram", default="fakeram7_64x256")
    parser.add_argument("--sensor", default="supply_sensor")
    args = parser.parse_args()

    missing = [path for path in (args.slice, args.top) if not os.path.exists(path)]
    if missing:
        print(f"netlist_targets: missing {' '.join(missing)}")
        print("TARGET netlist.inputs - present FAIL")
        return 1

    slice_cells = count_cells(args.slice)
    top_cells = count_cells(args.top)
    copies = top_cells[args.block]

    # ---------------------------------------------------------------- thresholds
    slice_vt = thresholds(slice_cells)
    top_vt = thresholds(top_cells)
    flat_vt = collections.Counter({vt: top_vt[vt] + copies * slice_vt[vt] for vt in set(slice_vt) | set(top_vt)})
    results = []
    for level, vt in (("slice", slice_vt), ("top", top_vt), ("flat", flat_vt)):
        total = sum(vt.values())
        summary = ", ".join(f"{name} {vt[name]}" for name in ("R", "L", "SL", "SRAM") if vt[name])
        print(f"{level:6s} {total} cells: {summary}")
        share = vt["SL"] / total if total else None
        if share is None:
            results.append(line(f"{level}.slvt_share", "-", f"<={SLVT_LIMIT}", False))
        else:
            results.append(line(f"{level}.slvt_share", share, f"<={SLVT_LIMIT}", share <= SLVT_LIMIT))

    # ---------------------------------------------------------------- macros
    srams = copies * slice_cells[args.sram] + top_cells[args.sram]
    results.append(line("flat.srams", srams, f"={SRAMS_FLAT}", srams == SRAMS_FLAT))
    results.append(line("top.sensors", top_cells[args.sensor], "=1", top_cells[args.sensor] == 1))

    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
