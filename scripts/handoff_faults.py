#!/usr/bin/env python3
# ============================================================================
# handoff_faults.py : bad hand-off views for the hand-off checks
# ============================================================================

import argparse
import re
import sys


def read(path):
    with open(path) as stream:
        return stream.read()


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)


def lef(source, target, pin, layer):
    """One signal pin and the obstruction of one layer taken out of an abstract."""
    text = read(source)
    text, pins = re.subn(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", "", text, flags=re.M | re.S)
    text, layers = re.subn(rf"(^  OBS\n(?:.*\n)*?)    LAYER {layer} ;\n     RECT [^\n]*\n", r"\1", text, flags=re.M)
    if pins != 1 or layers != 1:
        sys.exit(f"{source}: found {pins} pin {pin} and {layers} obstruction on {layer}")
    write(target, text)
    print(f"pin {pin} and the {layer} obstruction taken out")


def liberty_group(text, head):
    """Start and end of the group that opens with head, braces balanced."""
    start = text.find(head)
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    return None


def arcs(source, target, pin):
    """Every timing group of one output pin taken out of a model."""
    text = read(source)
    span = liberty_group(text, f'pin("{pin}")')
    if span is None:
        sys.exit(f"{source}: no pin {pin}")
    body = text[span[0]:span[1]]
    removed = 0
    while True:
        group = liberty_group(body, "timing()")
        if group is None:
            break
        body = body[:group[0]] + body[group[1]:]
        removed += 1
    if not removed:
        sys.exit(f"{source}: pin {pin} has no timing group")
    write(target, text[:span[0]] + body + text[span[1]:])
    print(f"{removed} timing groups of {pin} taken out")


def scale(source, target, pin, factor):
    """The delays of one output pin of a model scaled."""
    text = read(source)
    span = liberty_group(text, f'pin("{pin}")')
    if span is None:
        sys.exit(f"{source}: no pin {pin}")
    body = text[span[0]:span[1]]

    def scaled(match):
        numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) * factor:.2f}", match.group(2))
        return match.group(1) + numbers

    body, count = re.subn(r"(cell_(?:rise|fall)\([^)]*\) \{\s*values\()([^;]*)", scaled, body)
    if not count:
        sys.exit(f"{source}: pin {pin} has no delay table")
    write(target, text[:span[0]] + body + text[span[1]:])
    print(f"{count} delay tables of {pin} scaled by {factor}")


def rename(source, target, pin):
    """One pin of a model renamed."""
    text = read(source)
    text, count = re.subn(rf'pin\("{re.escape(pin)}"\)', f'pin("{pin}_renamed")', text)
    if count != 1:
        sys.exit(f"{source}: {count} pins {pin}")
    write(target, text)
    print(f"pin {pin} renamed")


def port(source, target, pin):
    """One port of a netlist's module renamed in its declaration."""
    text, count = re.subn(rf"^(\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?){re.escape(pin)};",
                          rf"\g<1>{pin}_renamed;", read(source), count=1, flags=re.M)
    if not count:
        sys.exit(f"{source}: no port {pin}")
    write(target, text)
    print(f"port {pin} renamed")


def truncate(source, target):
    """The first half of a file."""
    with open(source, "rb") as stream:
        data = stream.read()
    with open(target, "wb") as stream:
        stream.write(data[:len(data) // 2])
    print(f"{len(data) // 2} of {len(data)} bytes kept")


def reference(source, target):
    """Port delays counted from the clock port in place of the reference register."""
    text, count = re.subn(r" -reference_pin \[get_pins \{[^}]+\}\]", "", read(source))
    if not count:
        sys.exit(f"{source}: no reference register")
    write(target, text)
    print(f"{count} reference registers dropped")


def source_line(source, target):
    """An SDC that reads another file."""
    write(target, "source /opt/signoff/sdc.tcl\n" + read(source))
    print("source line added")


def move_pin(source, target, pin):
    """One pin of a pin order 1 um along its edge."""
    lines = read(source).splitlines(keepends=True)
    for index, line in enumerate(lines):
        fields = line.rstrip("\n").split(",")
        if fields[0] == pin:
            axis = 4 if fields[3] in ("bottom", "top") else 5
            fields[axis] = f"{float(fields[axis]) + 1.0:.3f}"
            lines[index] = ",".join(fields) + "\n"
            write(target, "".join(lines))
            print(f"{pin} moved 1 um")
            return
    sys.exit(f"{source}: no pin {pin}")


def spef(source, target):
    """The first capacitance of a SPEF file doubled."""
    with open(source) as stream, open(target, "w") as out:
        changed = False
        section = None
        for line in stream:
            if line.startswith("*"):
                section = line.split()[0]
            elif section == "*CAP" and not changed:
                fields = line.split()
                fields[-1] = f"{2 * float(fields[-1]):.6g}"
                line = " ".join(fields) + "\n"
                changed = True
            out.write(line)
    if not changed:
        sys.exit(f"{source}: no capacitance")
    print("first capacitance doubled")


def gds(source, target, outside):
    """A shape added outside the outline, or the last shape of the top cell taken out."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    if outside:
        box = top.dbbox()
        top.shapes(layout.layer_indexes()[0]).insert(db.DBox(box.right + 1.0, box.top + 1.0, box.right + 2.0,
                                                              box.top + 2.0))
        print("shape added 1 um beyond the outline")
    else:
        for index in layout.layer_indexes():
            shapes = list(top.shapes(index).each())
            if shapes:
                top.shapes(index).erase(shapes[-1])
                print(f"one shape of layer {layout.get_info(index)} taken out")
                break
    layout.write(target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["lef", "arcs", "scale", "rename", "port", "truncate", "reference", "source", "move-pin",
                                         "spef", "gds-outside", "gds-shape"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin")
    parser.add_argument("--layer")
    parser.add_argument("--factor", type=float, default=0.5)
    args = parser.parse_args()
    if args.kind == "lef":
        lef(args.source, args.target, args.pin, args.layer)
    elif args.kind == "arcs":
        arcs(args.source, args.target, args.pin)
    elif args.kind == "scale":
        scale(args.source, args.target, args.pin, args.factor)
    elif args.kind == "rename":
        rename(args.source, args.target, args.pin)
    elif args.kind == "port":
        port(args.source, args.target, args.pin)
    elif args.kind == "truncate":
        truncate(args.source, args.target)
    elif args.kind == "reference":
        reference(args.source, args.target)
    elif args.kind == "source":
        source_line(args.source, args.target)
    elif args.kind == "move-pin":
        move_pin(args.source, args.target, args.pin)
    elif args.kind == "spef":
        spef(args.source, args.target)
    else:
        gds(args.source, args.target, args.kind == "gds-outside")


if __name__ == "__main__":
    main()
