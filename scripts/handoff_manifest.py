#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : manifest of a hand-off folder, written and checked
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys

MANIFEST = "manifest.tsv"
COLUMNS = ["file", "sha256", "estimate", "source", "source_sha256", "note"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def project_path(path, root):
    path = os.path.abspath(path)
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else path


def tree_state(root):
    commit = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    changed = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.split("\n")
    changed = [line[3:] for line in changed if line.strip()]
    return commit, ("clean" if not changed else "changed files: " + " ".join(changed))


def read_records(path):
    records = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 4 or fields[2] not in ("yes", "no"):
            sys.exit(f"{path}:{number}: expected file | sources | yes or no | note")
        records.append(fields)
    return records


def write(args):
    root = os.path.abspath(args.root)
    skipped = set(args.skip)
    records = read_records(args.records)
    listed = {record[0] for record in records}
    errors = []

    present = sorted(name for name in os.listdir(args.dir) if name != MANIFEST)
    for name in present:
        if name not in listed:
            errors.append(f"{name} is in {args.dir} but has no record")

    rows = []
    for name, sources, estimate, note in records:
        path = os.path.join(args.dir, name)
        if name in skipped:
            continue
        if not os.path.isfile(path):
            errors.append(f"{name} was not written")
            continue
        source_paths = sources.split()
        missing = [source for source in source_paths if not os.path.isfile(source)]
        if missing:
            errors.append(f"{name}: missing source {' '.join(missing)}")
            continue
        rows.append([name, sha256(path), estimate, " ".join(project_path(source, root) for source in source_paths),
                     " ".join(sha256(source) for source in source_paths), note])

    if errors:
        for error in errors:
            print(f"handoff_manifest: {error}")
        sys.exit(1)

    commit, state = tree_state(root)
    with open(os.path.join(args.dir, MANIFEST), "w") as stream:
        stream.write(f"# {MANIFEST} : hand-off views of {args.level}, product {args.product}\n")
        stream.write(f"# commit {commit}, {state}\n")
        for name in sorted(skipped & listed):
            stream.write(f"# left out: {name}\n")
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"handoff_manifest: {args.level}, {len(rows)} files, commit {commit[:12]}, {state}")


def verify(args):
    root = os.path.abspath(args.root)
    path = os.path.join(args.dir, MANIFEST)
    failures = []
    if not os.path.isfile(path):
        print(f"CHECK {args.level}.manifest FAIL no {path}")
        sys.exit(1)

    lines = [line.rstrip("\n") for line in open(path)]
    header = [line for line in lines if line.startswith("# commit ")]
    table = [line.split("\t") for line in lines if line and not line.startswith("#")]
    if not header or not table or table[0] != COLUMNS:
        print(f"CHECK {args.level}.manifest FAIL {path} has no commit line or no table")
        sys.exit(1)

    rows = {row[0]: row for row in table[1:]}
    present = {name for name in os.listdir(args.dir) if name != MANIFEST}
    for name in sorted(present - set(rows)):
        failures.append(f"{name} is not listed")
    for name in sorted(args.expect):
        if name not in rows:
            failures.append(f"{name} is not in the hand-off")

    for name, row in sorted(rows.items()):
        if len(row) != len(COLUMNS):
            failures.append(f"{name}: {len(row)} columns")
            continue
        if name not in present:
            failures.append(f"{name} is listed but missing")
            continue
        if sha256(os.path.join(args.dir, name)) != row[1]:
            failures.append(f"{name} differs from its listed sha256")
        for source, digest in zip(row[3].split(), row[4].split()):
            source_path = source if os.path.isabs(source) else os.path.join(root, source)
            if not os.path.isfile(source_path):
                failures.append(f"{name}: source {source} is gone")
            elif sha256(source_path) != digest:
                failures.append(f"{name}: source {source} changed since the hand-off")

    estimates = sorted(name for name, row in rows.items() if len(row) > 2 and row[2] == "yes")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"CHECK {args.level}.manifest FAIL {len(failures)} faults in {len(rows)} files")
        sys.exit(1)
    print(f"CHECK {args.level}.manifest PASS {len(rows)} files, estimates: {' '.join(estimates) or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("write")
    writer.add_argument("--level", required=True)
    writer.add_argument("--product", required=True)
    writer.add_argument("--dir", required=True)
    writer.add_argument("--records", required=True)
    writer.add_argument("--root", default=".")
    writer.add_argument("--skip", nargs="*", default=[])

    checker = commands.add_parser("verify")
    checker.add_argument("--level", required=True)
    checker.add_argument("--dir", required=True)
    checker.add_argument("--root", default=".")
    checker.add_argument("--expect", nargs="*", default=[])

    args = parser.parse_args()
    write(args) if args.command == "write" else verify(args)


if __name__ == "__main__":
    main()
