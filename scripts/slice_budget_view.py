#!/usr/bin/env python3
# ============================================================================
# slice_budget_view.py : slice slow view timed to its port budgets
# ============================================================================
"""Rewrite the slice's slow timing view so that each data pin is timed to
its group's port budget instead of the slice's own paths.

The top closes its side of every spine hop against this view, so the top's
share of a hop stays within the budget whatever the slice leaves free.
Sign-off and flat timing use the slice's own views.

An input's setup constraint becomes the constant that puts its required
time at the slice's mean flop arrival plus the budget, less a margin (a
pin group may be given a larger one). An
output's clock-to-output delay becomes the slice's full share of the hop,
plus the same margin, so the top gets exactly the budget less the margin.
Hold constraints, transitions and the clock tree arcs are kept.
"""

import argparse
import csv
import fnmatch
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
TABLES = {"setup_rising": ("rise_constraint", "fall_constraint"),
          "rising_edge": ("cell_rise", "cell_fall")}


def read_budgets(path):
    groups = []
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        groups.append((row["group"], row["direction"], float(row["budget_ps"]), row["ports"].split()))
    if not groups:
        sys.exit(f"slice_budget_view: no pin groups in {path}")
    return groups


def read_insertion(path):
    text = open(path).read()
    match = re.search(r"mean_flop_arrival\s+([-0-9.]+)", text)
    if not match:
        sys.exit(f"slice_budget_view: no mean_flop_arrival in {path}")
    return float(match.group(1))


def group_of(pin, groups):
    bare = pin.split("[")[0]
    for group in groups:
        for pattern in group[3]:
            if fnmatch.fnmatchcase(pin, pattern) or fnmatch.fnmatchcase(bare, pattern):
                return group
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--clock", required=True, help="the slow view's mean flop arrival file")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--uncertainty", type=float, required=True)
    parser.add_argument("--derate", type=float, required=True, help="late cell derate of the top")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--group-margin", action="append", default=[], metavar="GROUP=PS",
                        help="a larger margin for one pin group")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    groups = read_budgets(args.budgets)
    margins = {}
    for item in args.group_margin:
        name, _, value = item.partition("=")
        if name not in {group[0] for group in groups} or not value:
            sys.exit(f"slice_budget_view: --group-margin {item} names no pin group of {args.budgets}")
        margins[name] = float(value)
    # The file holds the late arrival; the budgets count from the mean of
    # early and late, about 5% of the tree below it
    insertion = read_insertion(args.clock) / args.derate

    rewritten = {}
    lines = open(args.view).read().splitlines()
    out = []
    pin = None
    group = None
    timing_type = None
    in_table = False
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', stripped)
        if match:
            pin = match.group(1)
            group = group_of(pin, groups)
            timing_type = None
        elif stripped.startswith("timing()"):
            timing_type = None
        elif stripped.startswith("timing_type"):
            timing_type = stripped.split(":")[1].strip(" ;")

        if group and timing_type in TABLES and re.match(r"(\w+)\(", stripped) \
                and stripped.split("(")[0] in TABLES[timing_type]:
            in_table = True
        elif in_table and stripped.startswith("}"):
            in_table = False
        elif in_table and "values" in stripped or in_table and stripped.startswith('"'):
            name, direction, budget, _ = group
            margin = margins.get(name, args.margin)
            if direction == "input":
                value = args.period - args.uncertainty - insertion - budget + margin
            else:
                value = (insertion + args.period - args.uncertainty - budget + margin) / args.derate
            head, _, tail = line.partition('"')
            body, _, rest = tail.rpartition('"')
            body = NUMBER.sub(f"{value:.2f}", body)
            line = f'{head}"{body}"{rest}'
            rewritten[pin] = (name, round(value, 2))
        out.append(line)

    if not rewritten:
        sys.exit("slice_budget_view: no arc of a budgeted pin found")
    missing = sorted({group[0] for group in groups} - {name for name, _ in rewritten.values()})
    if missing:
        sys.exit(f"slice_budget_view: no arc rewritten for {', '.join(missing)}")

    text = "\n".join(out) + "\n"
    text = text.replace('library ("rxs_slice_slow")', 'library ("rxs_slice_budget_slow")', 1)
    header = ("/* rxs_slice slow view timed to the port budgets, written by scripts/slice_budget_view.py\n"
              f"   from {args.view} and {args.budgets}; for the top's layout only */\n")
    with open(args.out, "w") as handle:
        handle.write(header + text)
    for name in sorted({name for name, _ in rewritten.values()}):
        values = sorted({value for group_name, value in rewritten.values() if group_name == name})
        print(f"budget view: {name:16s} {len(values)} value(s) {values[0]:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
