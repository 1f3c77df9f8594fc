#!/usr/bin/env python3
# ============================================================================
# config_drift.py : sign-off configurations of two products compared
# ============================================================================

"""Fails when the derivative's sign-off configuration of a level differs
from release 1.0's in anything but the product's own lines.

The derivative's text is read with its names mapped to release 1.0's
(rxs512_ to rxs_, build/rxs512/ to build/, PRODUCT=rxs512 dropped). The
lines that may then still differ are the product's own:

  banner     the file's description in its banner
  modes      each mode's SDC list, which must equal the design file's
  budgets    the slice's port budgets, which must equal the product's
             budget table written from its constraints
  bumps      the top's power sources, written from each product's bumps
  report     the top's path to the derivative slice's sign-off report

Every other line must be equal, in the same order.
"""

import argparse
import csv
import difflib
import fnmatch
import json
import pathlib
import re
import sys

RENAMES = [("build/rxs512/", "build/"), ("rxs512_", "rxs_"), ("PRODUCT=rxs512 ", "")]

BANNER = re.compile(r"^# \S+\.toml : ")
MODE_SDC = re.compile(r"^sdc\s*=\s*(\[.*\])\s*$")
BUDGET = re.compile(r"^(input|output)_ns\s*=\s*\[\s*0\.0\s*,\s*([0-9.]+)\s*\]\s*$")
PORT_NAME = re.compile(r'^name\s*=\s*"([^"]+)"\s*$')
SOURCES_START = re.compile(r"^sources\.\w+\s*=\s*\[\s*$")
REPORT = re.compile(r'^report\s*=\s*"build/signoff/\w+/report\.json"\s*$')


def rename(text):
    for old, new in RENAMES:
        text = text.replace(old, new)
    return text


def classify(lines, design, budgets):
    """Each line's class: None for a shared line, else the own-line class.
    Own lines are checked here against the product's own sources."""
    classes = []
    problems = []
    in_sources = False
    in_port = False
    port_name = None
    design_sdc = rename(json.dumps((design.get("flow") or {}).get("sdc") or []))
    for number, line in enumerate(lines, 1):
        kind = None
        if in_sources:
            kind = "bumps"
            if line.strip() == "]":
                in_sources = False
        elif SOURCES_START.match(line):
            kind = "bumps"
            in_sources = True
        elif number == 2 and BANNER.match(line):
            kind = "banner"
        elif MODE_SDC.match(line):
            kind = "modes"
            if json.dumps(json.loads(MODE_SDC.match(line).group(1))) != design_sdc:
                problems.append(f"line {number}: mode SDC list {line.strip()} is not the design file's {design_sdc}")
        elif REPORT.match(line):
            kind = "report"
        elif in_port and BUDGET.match(line) and budgets is not None:
            kind = "budgets"
            direction, value = BUDGET.match(line).groups()
            expected = port_budget(budgets, port_name, direction)
            if expected is None:
                problems.append(f"line {number}: no {direction} pin group of the budget table holds {port_name}")
            elif abs(float(value) * 1000 - expected) > 0.01:
                problems.append(f"line {number}: {port_name} {direction} budget {value} ns, the table gives {expected:g} ps")
        if line.startswith("["):
            in_port = line.strip() == "[[timing.port]]"
            port_name = None
        elif in_port and PORT_NAME.match(line):
            port_name = PORT_NAME.match(line).group(1)
        classes.append(kind)
    return classes, problems


def port_budget(budgets, port_name, direction):
    """The budget of the group that holds a port pattern; the pattern "*"
    takes the least budget of that direction."""
    values = [budget for group_direction, budget, patterns in budgets if group_direction == direction
              and (port_name == "*" or any(fnmatch.fnmatchcase(port_name, pattern) or port_name == pattern
                                           for pattern in patterns))]
    if not values:
        return None
    return min(values)


def read_budgets(path, product):
    rows = []
    named = None
    with open(path) as handle:
        lines = []
        for line in handle:
            match = re.match(r"^# product (\S+)$", line.strip())
            if match:
                named = match.group(1)
            if not line.startswith("#"):
                lines.append(line)
    if named != product:
        sys.exit(f"config_drift: {path} is the budget table of {named}, not {product}")
    for row in csv.DictReader(lines):
        rows.append((row["direction"], float(row["budget_ps"]), row["ports"].split()))
    if not rows:
        sys.exit(f"config_drift: no pin groups in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release 1.0's configuration")
    parser.add_argument("--derivative", required=True, help="the derivative's configuration")
    parser.add_argument("--release-budgets", help="release 1.0's slice budget table")
    parser.add_argument("--derivative-budgets", help="the derivative's slice budget table")
    args = parser.parse_args()

    texts = {}
    for name, path in (("release", args.release), ("derivative", args.derivative)):
        if not pathlib.Path(path).is_file():
            sys.exit(f"config_drift: missing {path}")
        texts[name] = pathlib.Path(path).read_text()
    texts["derivative"] = rename(texts["derivative"])

    failed = []
    found = {}
    for name, path, budget_path, product in (("release", args.release, args.release_budgets, "rxs"),
                                             ("derivative", args.derivative, args.derivative_budgets, "rxs512")):
        lines = texts[name].splitlines()
        design_match = re.search(r'^design\s*=\s*"([^"]+)"', pathlib.Path(path).read_text(), re.M)
        if not design_match:
            sys.exit(f"config_drift: {path} names no design file")
        design = json.loads(pathlib.Path(design_match.group(1)).read_text())
        budgets = read_budgets(budget_path, product) if budget_path else None
        classes, problems = classify(lines, design, budgets)
        failed += [f"{path}: {problem}" for problem in problems]
        found[name] = (lines, classes)

    # Shared lines, in order, must be equal
    shared = {name: [line for line, kind in zip(*found[name]) if kind is None] for name in found}
    for line in difflib.unified_diff(shared["release"], shared["derivative"], args.release, args.derivative,
                                     lineterm="", n=1):
        failed.append(f"drift: {line}")

    for name in ("release", "derivative"):
        counts = {}
        for kind in found[name][1]:
            if kind:
                counts[kind] = counts.get(kind, 0) + 1
        listed = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) or "none"
        print(f"config_drift: {name} own lines: {listed}")
    print(f"config_drift: {len(shared['release'])} shared lines compared")

    for line in failed:
        print(line)
    if failed:
        print(f"config_drift: FAIL, {args.release} and {args.derivative} differ ({len(failed)} lines)")
        return 1
    print(f"config_drift: PASS, {args.release} and {args.derivative} differ only in the product's own lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
