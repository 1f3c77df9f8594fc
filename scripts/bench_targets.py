#!/usr/bin/env python3
# ============================================================================
# bench_targets.py : latency and throughput from the bench logs
# ============================================================================

import argparse
import glob
import json
import os
import re
import sys

LATENCY_LIMIT = 11
MPPS_LIMIT = 850.0

FIGURE = re.compile(r"^FIGURE (latency|mpps) ([0-9.]+)\s*$")
SLICE_MISMATCH = re.compile(r"slice \d+ latency \d+ to \d+ cycles")


def last_bench_run(root, name):
    """Logs of the newest sign-off run of the named level whose report holds a bench check."""
    runs = []
    for report in glob.glob(os.path.join(root, "*", "report.json")):
        folder = os.path.dirname(report)
        logs = sorted(glob.glob(os.path.join(folder, "bench", "run.*.log")))
        try:
            content = json.load(open(report))
        except (OSError, ValueError):
            continue
        if logs and "bench" in content.get("checks", {}) and content.get("name") == name:
            runs.append((os.path.getmtime(report), folder, logs))
    if not runs:
        return None, []
    _, folder, logs = max(runs)
    return folder, logs


def line(name, value, limit, passed):
    print(f"TARGET bench.{name} {value} {limit} {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--name", default="rxs_top", help="sign-off name of the level whose runs are read")
    parser.add_argument("--show-run", action="store_true", help="print the folder of the last run and stop")
    parser.add_argument("logs", nargs="*", help="bench logs, in place of the last sign-off run")
    args = parser.parse_args()

    if args.show_run:
        folder, _ = last_bench_run(args.signoff, args.name)
        if folder is None:
            sys.exit(f"no bench run under {args.signoff}")
        print(folder)
        return 0

    logs = args.logs
    if logs:
        print(f"bench logs given: {len(logs)}")
    else:
        folder, logs = last_bench_run(args.signoff, args.name)
        print(f"bench logs of {folder}: {len(logs)}" if folder else f"no bench run under {args.signoff}")

    latencies = {}
    rates = {}
    mismatches = 0
    for path in logs:
        text = open(path, errors="replace").read()
        for match in map(FIGURE.match, text.splitlines()):
            if match:
                kind, value = match.groups()
                (latencies if kind == "latency" else rates)[path] = float(value)
        mismatches += len(SLICE_MISMATCH.findall(text))
        if path not in latencies:
            print(f"bench_targets: no latency figure in {path}")

    results = []
    measured = bool(logs) and len(latencies) == len(logs)
    if measured:
        worst = max(latencies.values())
        results.append(line("latency_cycles", f"{worst:g}", f"<={LATENCY_LIMIT}", worst <= LATENCY_LIMIT))
        spread = worst - min(latencies.values())
        results.append(line("latency_spread_cycles", f"{spread:g}", "=0", spread == 0))
        results.append(line("slice_latency_mismatches", mismatches, "=0", mismatches == 0))
    else:
        results.append(line("latency_cycles", "-", f"<={LATENCY_LIMIT}", False))
        results.append(line("latency_spread_cycles", "-", "=0", False))
        results.append(line("slice_latency_mismatches", "-", "=0", False))

    if rates:
        lowest = min(rates.values())
        results.append(line("throughput_mpps", f"{lowest:.1f}", f">={MPPS_LIMIT:g}", lowest >= MPPS_LIMIT))
    else:
        results.append(line("throughput_mpps", "-", f">={MPPS_LIMIT:g}", False))

    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
