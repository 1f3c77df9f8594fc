#!/usr/bin/env python3
# ============================================================================
# design_info.py : files and defines of a product's design file
# ============================================================================

import argparse
import json
import pathlib
import sys


def defines_of(section):
    defines = section.get("defines") or []
    for define in defines:
        if "=" not in define:
            sys.exit(f"design_info: define {define!r} has no value")
    return defines


def sdc_files(design, name):
    files = (design.get("flow") or {}).get("sdc") or []
    if not files:
        sys.exit(f"design_info: {name} names no constraints")
    for file in files:
        if not pathlib.Path(file).is_file():
            sys.exit(f"design_info: {name} names a missing constraint file {file}")
    return files


def write_if_changed(path, text):
    out = pathlib.Path(path)
    if not out.exists() or out.read_text() != text:
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("item", choices=["top", "files", "defines", "bench-files", "bench-defines",
                                         "product-queues", "header", "sdc", "sdc-join"])
    parser.add_argument("--out", help="header and sdc-join: the file to write")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    bench = design.get("bench") or {}

    if args.item == "top":
        print(design["top"])
    elif args.item == "files":
        print(" ".join(design["files"]))
    elif args.item == "defines":
        print(" ".join(defines_of(design)))
    elif args.item == "bench-files":
        print(" ".join(bench.get("files") or []))
    elif args.item == "bench-defines":
        print(" ".join(defines_of(bench)))

    # Constraints of the layout flow, in the order in which they are read
    elif args.item == "sdc":
        print(" ".join(sdc_files(design, args.design)))

    # Stages that read one SDC get the product's files joined in their order.
    # The file is rewritten only when its text changes.
    elif args.item == "sdc-join":
        if not args.out:
            sys.exit("design_info: sdc-join needs --out")
        files = sdc_files(design, args.design)
        lines = [f"# Constraints of {args.design} ({' '.join(files)}), joined by scripts/design_info.py\n"]
        for name in files:
            lines.append(pathlib.Path(name).read_text())
        write_if_changed(args.out, "".join(lines))

    # The queue count that the product's bench expects
    elif args.item == "product-queues":
        for define in defines_of(bench):
            name, value = define.split("=", 1)
            if name == "RXS_PRODUCT_QUEUES":
                print(int(value))
                return
        sys.exit(f"design_info: {args.design} gives no RXS_PRODUCT_QUEUES")

    # Tools without a define option read the design's defines from a first
    # source file. It is rewritten only when its text changes.
    elif args.item == "header":
        if not args.out:
            sys.exit("design_info: header needs --out")
        lines = [f"// Defines of {args.design}, written by scripts/design_info.py\n"]
        for define in defines_of(design):
            name, value = define.split("=", 1)
            lines.append(f"`define {name} {value}\n")
        write_if_changed(args.out, "".join(lines))


if __name__ == "__main__":
    main()
