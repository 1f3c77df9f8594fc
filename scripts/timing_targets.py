#!/usr/bin/env python3
# ============================================================================
# timing_targets.py : target lines of the timing sessions
# ============================================================================

import argparse
import os
import re
import sys

CLOSING = "flat_timing: session complete"
CLOCK_FIGURES = re.compile(r"\.(skew|insertion|sram_lead)\.")

# The slice is repaired with 20 ps of hold margin. Timed flat, its hold
# inside may lose at most 10 ps of it.
HOLD_CHANGE_LIMIT = -10.0


def session_name(path):
    return os.path.basename(path).removesuffix(".log").replace("_", ".")


def read_session(path):
    if not os.path.exists(path):
        return None, []
    lines = open(path, errors="replace").read().splitlines()
    targets = [line.split() for line in lines if line.startswith("TARGET ")]
    return CLOSING in lines, [fields[1:] for fields in targets if len(fields) == 5]


def judge(value, limit):
    if value == "-":
        return "FAIL"
    if limit == "none":
        return "PASS"
    relation, bound = limit[:2], float(limit[2:])
    passed = float(value) <= bound if relation == "<=" else float(value) >= bound
    return "PASS" if passed else "FAIL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--group", choices=["timing", "clocks"], required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    rows = []
    figures = {}
    for path in args.logs:
        name = session_name(path)
        complete, targets = read_session(path)
        if not complete:
            reason = "missing" if complete is None else "ended early"
            print(f"{args.title}: session {name} {reason}, see {path}")
            rows.append((f"{name}.session", "-", "complete", "FAIL"))
        for target, value, limit, status in targets:
            figures[target] = value
            if bool(CLOCK_FIGURES.search(target)) == (args.group == "clocks"):
                rows.append((target, value, limit, status))

    # Hold inside each slice, flat against alone
    if args.group == "timing":
        for target, value in sorted(figures.items()):
            match = re.match(r"flat\.(\w+)\.(\w+)\.(slice\d+)\.hold_inside$", target)
            if not match:
                continue
            corner, mode, slice_name = match.groups()
            alone = figures.get(f"slice.{corner}.{mode}.hold_inside", "-")
            change = "-"
            if value != "-" and alone != "-":
                change = f"{float(value) - float(alone):.1f}"
            limit = f">={HOLD_CHANGE_LIMIT:g}"
            rows.append((f"flat.{corner}.{mode}.{slice_name}.hold_change", change, limit, judge(change, limit)))

    for row in rows:
        print("TARGET " + " ".join(row))
    failed = sum(1 for row in rows if row[3] != "PASS")
    print(f"{args.title}: {len(rows) - failed} passed, {failed} failed")
    return 1 if failed or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
