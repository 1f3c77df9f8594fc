#!/usr/bin/env python3
# ============================================================================
# handoff_check.py : ports, GDS and timing of the hand-off views
# ============================================================================

import argparse
import csv
import itertools
import json
import os
import re
import sys

failed = False


def check(name, passed, detail):
    global failed
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {detail}")
    failed |= not passed


def read_table(path, delimiter=","):
    lines = [line for line in open(path) if line.strip() and not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter=delimiter))


def netlist_ports(path, module):
    """Bit-level ports and directions of one module of a Verilog netlist."""
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        sys.exit(f"handoff_check: no module {module} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in (part.strip() for part in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    return ports


def sample(names):
    names = sorted(names)
    return " ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")


# ---------------------------------------------------------------- ports
def ports(args):
    database = {row["pin"]: row for row in read_table(args.pins)}
    netlist = netlist_ports(args.netlist, args.level)
    supplies = {name for name in netlist if name in ("VDD", "VSS", "VDDA", "VSSA")}
    signals = {name: direction for name, direction in netlist.items() if name not in supplies}

    missing = set(database) - set(signals)
    extra = set(signals) - set(database)
    turned = [name for name in set(database) & set(signals) if database[name]["direction"] != signals[name]]
    check(f"{args.level}.netlist.ports", not (missing or extra or turned),
          f"{len(signals)} ports against {len(database)} database pins"
          + (f", missing {sample(missing)}" if missing else "")
          + (f", unexpected {sample(extra)}" if extra else "")
          + (f", other direction {sample(turned)}" if turned else ""))

    order = {row["pin"]: row for row in read_table(args.order)}
    missing = set(database) - set(order)
    extra = set(order) - set(database)
    moved = []
    for name in set(database) & set(order):
        row, placed = order[name], database[name]
        if row["layer"] != placed["layer"] or row["edge"] != placed["edge"] \
                or abs(float(row["x_um"]) - float(placed["x_um"])) > 0.001 \
                or abs(float(row["y_um"]) - float(placed["y_um"])) > 0.001:
            moved.append(name)
    check(f"{args.level}.pin_order", not (missing or extra or moved),
          f"{len(order)} pins as placed in the database"
          + (f", missing {sample(missing)}" if missing else "")
          + (f", unexpected {sample(extra)}" if extra else "")
          + (f", moved {sample(moved)}" if moved else ""))

    off_edge = [name for name, row in order.items() if row["edge"] not in args.edges]
    edges = sorted({row["edge"] for row in order.values()})
    check(f"{args.level}.pin_edges", not off_edge and bool(order),
          f"pins on {' '.join(edges)}" + (f", off {' '.join(args.edges)}: {sample(off_edge)}" if off_edge else ""))


# ---------------------------------------------------------------- GDS
def gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    check(f"{args.level}.gds.top", tops == [args.level], f"top cells {' '.join(tops)}")
    if tops != [args.level]:
        return

    top = layout.cell(args.level)
    box = top.dbbox()
    width, height = args.size
    inside = box.left >= -0.001 and box.bottom >= -0.001 \
        and box.right <= width + 0.001 and box.top <= height + 0.001
    check(f"{args.level}.gds.outline", inside,
          f"drawing {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um in a {width} x {height} um block")

    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    # Blocks must come with their drawing. The kit's SRAMs have none, so
    # they are counted only.
    for expected, needs_drawing in [(item, True) for item in args.instances] + [(item, False) for item in args.empty]:
        name, number = expected.split("=")
        found = counts.get(name, 0)
        drawn = bool(found) and not layout.cell(layout.cell_by_name(name)).bbox().empty()
        check(f"{args.level}.gds.{name}", found == int(number) and (drawn or not needs_drawing),
              f"{found} placed of {number}, " + ("drawn" if drawn else "empty cell"))

    # A merged block must hold the same drawing as its own GDS, cell by cell
    for merged in args.merged:
        name, path = merged.split("=")
        own = db.Layout()
        own.read(path)
        compare_cells(args.level, layout, own, name, os.path.basename(path))


def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def compare_cells(level, layout, own, name, label):
    import klayout.db as db

    if not own.has_cell(name) or not layout.has_cell(name):
        check(f"{level}.gds.{name}.merged", False, f"no cell {name} in both")
        return
    ours_layers, theirs_layers = layer_map(layout), layer_map(own)
    names = [own.cell(index).name for index in own.cell(name).called_cells()] + [name]
    differ, doubled, shapes = [], [], 0
    for cell_name in names:
        theirs = own.cell(cell_name)
        if not layout.has_cell(cell_name):
            differ.append(cell_name)
            continue
        ours = layout.cell(cell_name)
        children = sorted((own.cell(item.cell_index).name, str(item.dcplx_trans)) for item in theirs.each_inst())
        if children != sorted((layout.cell(item.cell_index).name, str(item.dcplx_trans))
                              for item in ours.each_inst()):
            differ.append(cell_name)
            continue
        same_count = True
        for key in set(ours_layers) | set(theirs_layers):
            mine = db.Region(ours.shapes(ours_layers[key])) if key in ours_layers else db.Region()
            their = db.Region(theirs.shapes(theirs_layers[key])) if key in theirs_layers else db.Region()
            shapes += their.count()
            same_count &= mine.count() == their.count()
            if not (mine ^ their).is_empty():
                differ.append(cell_name)
                break
        else:
            if not same_count:
                doubled.append(cell_name)
    note = f"{len(names)} cells, {shapes} shapes of {label}"
    if doubled:
        note += f", {len(doubled)} cells hold their shapes twice on the same geometry (such as {doubled[0]})"
    check(f"{level}.gds.{name}.merged", not differ, note + (f", differing: {sample(differ)}" if differ else ""))


# ---------------------------------------------------------------- SPEF
def spef_body(path):
    """Lines of a SPEF file after its header, which holds the date and the program."""
    with open(path) as stream:
        in_body = False
        for line in stream:
            if not in_body and line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                in_body = True
            if in_body:
                yield line


def spef(args):
    corners = [corner for corner in ("SS", "TT", "FF")
               if os.path.isfile(os.path.join(args.signoff, "parasitics", f"{corner}.spef"))]
    if not corners:
        check(f"{args.level}.spef.signoff", False, f"no extraction in {args.signoff}/parasitics")
        return
    for corner in corners:
        theirs = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
        number, differ = 0, None
        for number, (ours, their) in enumerate(itertools.zip_longest(spef_body(args.spef), spef_body(theirs)), 1):
            if ours != their:
                differ = number
                break
        check(f"{args.level}.spef.{corner.lower()}", differ is None and number > 0,
              f"{number} lines after the header as in sign-off's {corner} extraction" if differ is None
              else f"differs from sign-off's {corner} extraction at body line {differ}")


# ---------------------------------------------------------------- timing
def result(log, name):
    for line in open(log):
        words = line.split()
        if len(words) == 4 and words[0] == "RESULT" and words[2] == name:
            return float(words[3])
    return None


def signoff_worst(folder):
    worst = {}
    path = os.path.join(folder, "sta.tsv")
    if not os.path.isfile(path):
        return worst
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2]) * 1000.0
    return worst


def timing(args):
    tag = f"{args.level}.{args.corner}"

    # Flat timing of the hand-off against sign-off's own run of the same
    # layout and constraints
    report = os.path.join(args.signoff, "report.json")
    inputs = set(json.load(open(report)).get("inputs", {}).values()) if os.path.isfile(report) else set()
    sources = {row["file"]: row["source_sha256"].split() for row in read_table(args.manifest, "\t")}
    for name, label in ((f"{args.level}.gds", "GDS"), (f"{args.level}.spef", "DEF"),
                        (f"{args.level}_func_{args.corner}.sdc", "constraints")):
        same = name in sources and sources[name][0] in inputs
        check(f"{tag}.signoff.{label.lower()}", same,
              f"sign-off ran on the handed-off {label}" if same else f"{report} has no run on the {label} of {name}")

    for mode in ("func", "shift"):
        worst = signoff_worst(os.path.join(args.signoff, "timing", mode, args.corner.upper()))
        log = args.flat_logs[mode]
        for side in ("max", "min"):
            ours = result(log, f"worst_{side}")
            theirs = worst.get(side)
            if ours is None or theirs is None:
                check(f"{tag}.{mode}.worst_{side}", False, f"no figure (hand-off {ours}, sign-off {theirs})")
                continue
            check(f"{tag}.{mode}.worst_{side}", abs(ours - theirs) <= args.tolerance,
                  f"hand-off {ours:.1f} ps, sign-off {theirs:.1f} ps, bound {args.tolerance} ps")

    # Model against flat timing, port by port, with the same constraints
    flat = {row["port"]: row for row in read_table(args.flat, "\t")}
    model = {row["port"]: row for row in read_table(args.model, "\t")}
    clocks = set(args.clocks)
    for side in ("max", "min"):
        column = f"slack_{side}"
        compared, lost, gaps = [], [], []
        for port, row in model.items():
            if port in clocks or port not in flat:
                continue
            ours, theirs = row[column], flat[port][column]
            if theirs == "-":
                continue
            if ours == "-":
                lost.append(port)
                continue
            gaps.append((float(ours) - float(theirs), port, row["direction"]))
        check(f"{tag}.model.{side}.arcs", not lost,
              f"{len(gaps)} ports timed in both" + (f", no arc in the model: {sample(lost)}" if lost else ""))
        if not gaps:
            check(f"{tag}.model.{side}.optimism", False, "no port to compare")
            continue
        gaps.sort()
        worst_gap, worst_port, _ = gaps[-1]
        check(f"{tag}.model.{side}.optimism", worst_gap <= args.optimism,
              f"model at most {worst_gap:+.1f} ps on flat ({worst_port}), pessimism down to "
              f"{gaps[0][0]:+.1f} ps ({gaps[0][1]}), bound {args.optimism} ps")
        for direction in ("input", "output"):
            spread = [gap for gap, port, kind in gaps if kind == direction]
            if spread:
                print(f"  {tag} {side} {direction}s: model minus flat from {min(spread):+.1f} to {max(spread):+.1f} ps "
                      f"over {len(spread)} ports")
        for port in args.named:
            if port in model and port in flat:
                print(f"  {tag} {side} {port}: model {model[port][column]} ps, flat {flat[port][column]} ps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    port_check = commands.add_parser("ports")
    port_check.add_argument("--level", required=True)
    port_check.add_argument("--netlist", required=True)
    port_check.add_argument("--pins", required=True)
    port_check.add_argument("--order", required=True)
    port_check.add_argument("--edges", nargs="+", required=True)

    gds_check = commands.add_parser("gds")
    gds_check.add_argument("--level", required=True)
    gds_check.add_argument("--gds", required=True)
    gds_check.add_argument("--size", nargs=2, type=float, required=True)
    gds_check.add_argument("--instances", nargs="*", default=[])
    gds_check.add_argument("--empty", nargs="*", default=[])
    gds_check.add_argument("--merged", nargs="*", default=[])

    spef_check = commands.add_parser("spef")
    spef_check.add_argument("--level", required=True)
    spef_check.add_argument("--spef", required=True)
    spef_check.add_argument("--signoff", required=True)

    timing_check = commands.add_parser("timing")
    timing_check.add_argument("--level", required=True)
    timing_check.add_argument("--corner", required=True)
    timing_check.add_argument("--flat", required=True)
    timing_check.add_argument("--model", required=True)
    timing_check.add_argument("--flat-func", required=True)
    timing_check.add_argument("--flat-shift", required=True)
    timing_check.add_argument("--signoff", required=True)
    timing_check.add_argument("--manifest", required=True)
    timing_check.add_argument("--clocks", nargs="+", required=True)
    timing_check.add_argument("--named", nargs="*", default=[])
    timing_check.add_argument("--tolerance", type=float, required=True)
    timing_check.add_argument("--optimism", type=float, required=True)

    args = parser.parse_args()
    for path in [getattr(args, name) for name in ("netlist", "pins", "order", "gds", "spef", "flat", "model",
                                                   "flat_func", "flat_shift", "manifest") if hasattr(args, name)]:
        if not os.path.isfile(path):
            print(f"CHECK {args.level}.{args.command}.inputs FAIL missing {path}")
            sys.exit(1)
    if args.command == "timing":
        args.flat_logs = {"func": args.flat_func, "shift": args.flat_shift}
    {"ports": ports, "gds": gds, "spef": spef, "timing": timing}[args.command](args)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
