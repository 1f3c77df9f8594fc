#!/usr/bin/env python3
# ============================================================================
# check_sensor_views.py : cross-check of the supply sensor views
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

OUTLINE_UM = (20.0, 20.0)
SIGNAL_LAYER = "M4"
SUPPLY_LAYER = "M6"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
# Via windows around the signal pins
ACCESS_LAYERS = ["M3", "M4", "M5"]
ACCESS_MARGIN_NM = 96
EXPECTED_PINS = {"clk": "input", "alarm": "output", "VDDA": "power", "VSSA": "ground"}
EXPECTED_PINS.update({f"code[{bit}]": "output" for bit in range(10)})
CODE_DELAY_NS = 1.5
KIT_CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}

passed = []
failed = []


def check(condition, what):
    (passed if condition else failed).append(what)
    if not condition:
        print(f"FAIL {what}")
    return condition


def to_nm(value):
    return int(round(float(value) * 1000))


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_tech(tech_lef):
    layers = {}
    current = None
    grid = None
    for line in open(tech_lef):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MANUFACTURINGGRID":
            grid = to_nm(words[1])
        elif line.startswith("LAYER "):
            current = words[1]
            layers.setdefault(current, {})
        elif words[0] == "END" and words[1:] == [current]:
            current = None
        elif current and words[0] in ("WIDTH", "DIRECTION") and words[0] not in layers[current]:
            layers[current][words[0]] = words[1]
    return layers, grid


def read_tracks(tracks_tcl):
    tracks = {}
    for line in open(tracks_tcl):
        words = line.split()
        if len(words) >= 10 and words[0] == "make_tracks":
            options = dict(zip(words[2::2], words[3::2]))
            tracks.setdefault(words[1], (to_nm(options["-x_offset"]), to_nm(options["-x_pitch"]),
                                         to_nm(options["-y_offset"]), to_nm(options["-y_pitch"])))
    return tracks


def read_macro_lef(lef_path, macro):
    view = {"size": None, "class": None, "pins": {}, "obs": {}}
    inside = False
    pin = None
    in_obs = False
    layer = None
    for line in open(lef_path):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and words[1:] == [macro]:
            break
        if words[0] == "SIZE":
            view["size"] = (to_nm(words[1]), to_nm(words[3]))
        elif words[0] == "CLASS" and pin is None:
            view["class"] = words[1]
        elif words[0] == "PIN":
            pin = words[1]
            view["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif pin and words[0] in ("DIRECTION", "USE"):
            view["pins"][pin][words[0].lower()] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = db.Box(*[to_nm(value) for value in words[1:5]])
            if pin:
                view["pins"][pin]["shapes"].append((layer, box))
            elif in_obs:
                view["obs"].setdefault(layer, db.Region()).insert(box)
    return view


def lef_kind(pin):
    if pin["use"] in ("POWER", "GROUND"):
        return pin["use"].lower()
    return (pin["direction"] or "").lower()


def check_lef(view, tech, grid, tracks):
    check(view["class"] == "BLOCK", "lef: CLASS BLOCK")
    check(view["size"] == tuple(to_nm(side) for side in OUTLINE_UM), f"lef: SIZE is {OUTLINE_UM[0]:g} x {OUTLINE_UM[1]:g} um")
    outline = db.Box(0, 0, *view["size"]) if view["size"] else db.Box()
    kinds = {name: lef_kind(pin) for name, pin in view["pins"].items()}
    check(kinds == EXPECTED_PINS, f"lef: pins and directions {sorted(kinds.items())}")

    pin_regions = {}
    for name, pin in view["pins"].items():
        check(pin["shapes"], f"lef: {name} has a shape")
        for layer, box in pin["shapes"]:
            pin_regions.setdefault(layer, db.Region()).insert(box)
            on_grid = all(value % grid == 0 for value in (box.left, box.bottom, box.right, box.top))
            check(on_grid, f"lef: {name} on the manufacturing grid")
            check(outline.contains(box.p1) and outline.contains(box.p2), f"lef: {name} inside the outline")
            if lef_kind(pin) in ("input", "output"):
                check_signal_pin(name, layer, box, tech, tracks)
            else:
                check_supply_pin(name, layer, box, tech, tracks)

    # Blockage over the outline less the pins and their access windows
    windows = db.Region()
    for pin in view["pins"].values():
        if lef_kind(pin) in ("input", "output"):
            for layer, box in pin["shapes"]:
                windows.insert(box.enlarged(ACCESS_MARGIN_NM, ACCESS_MARGIN_NM))
    windows &= db.Region(outline)
    for layer in BLOCKED_LAYERS:
        expected = db.Region(outline) - pin_regions.get(layer, db.Region())
        if layer in ACCESS_LAYERS:
            expected -= windows
        actual = view["obs"].get(layer, db.Region())
        check((expected ^ actual).is_empty(), f"lef: OBS on {layer} covers the outline apart from pins and windows")
    free = [layer for layer in view["obs"] if layer not in BLOCKED_LAYERS]
    check(not free, f"lef: no OBS above {BLOCKED_LAYERS[-1]} ({free})")


def check_signal_pin(name, layer, box, tech, tracks):
    check(layer == SIGNAL_LAYER, f"lef: {name} on {SIGNAL_LAYER}")
    check(box.bottom == 0, f"lef: {name} on the south edge")
    width = to_nm(tech[SIGNAL_LAYER]["WIDTH"])
    x_offset, x_pitch, y_offset, y_pitch = tracks[SIGNAL_LAYER]
    if tech[SIGNAL_LAYER]["DIRECTION"] == "HORIZONTAL":
        check(box.height() == width, f"lef: {name} is {width} nm wide")
        check((box.center().y - y_offset) % y_pitch == 0, f"lef: {name} centred on an {SIGNAL_LAYER} track")
    else:
        check(box.width() == width, f"lef: {name} is {width} nm wide")
        check((box.center().x - x_offset) % x_pitch == 0, f"lef: {name} centred on an {SIGNAL_LAYER} track")


def check_supply_pin(name, layer, box, tech, tracks):
    check(layer == SUPPLY_LAYER, f"lef: {name} on {SUPPLY_LAYER}")
    width = to_nm(tech[SUPPLY_LAYER]["WIDTH"])
    x_offset, x_pitch, y_offset, y_pitch = tracks[SUPPLY_LAYER]
    if tech[SUPPLY_LAYER]["DIRECTION"] == "HORIZONTAL":
        check(box.height() >= width, f"lef: {name} at least {width} nm wide")
        check((box.center().y - y_offset) % y_pitch == 0, f"lef: {name} centred on an {SUPPLY_LAYER} track")
    else:
        check(box.width() >= width, f"lef: {name} at least {width} nm wide")
        check((box.center().x - x_offset) % x_pitch == 0, f"lef: {name} centred on an {SUPPLY_LAYER} track")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        node = {"attrs": {}, "groups": []}
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                position += 1
                return node
            position += 1
            if tokens[position] == ":":
                node["attrs"][name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                args = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["type"], child["args"] = name, args
                    node["groups"].append(child)
                else:
                    node["attrs"].setdefault(name, []).append(args)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
        return node

    return group()["groups"][0]


def find(node, kind, name=None):
    return [child for child in node["groups"] if child["type"] == kind and (name is None or child["args"][:1] == [name])]


def liberty_header(library):
    attrs = library["attrs"]
    conditions = find(library, "operating_conditions")
    return {
        "time_unit": attrs.get("time_unit"),
        "capacitive_load_unit": attrs.get("capacitive_load_unit", [[]])[0],
        "nom_voltage": float(attrs.get("nom_voltage", "nan")),
        "nom_temperature": float(attrs.get("nom_temperature", "nan")),
        "operating_conditions": conditions[0]["args"][0] if conditions else None,
    }


def check_liberty(path, corner, kit_library, lef_view):
    tag = f"lib {corner}"
    library = parse_liberty(path)
    kit = liberty_header(parse_liberty(kit_library))
    own = liberty_header(library)
    for key, value in kit.items():
        check(own[key] == value, f"{tag}: {key} {own[key]} matches the kit's {value}")

    voltages = {args[0] for args in library["attrs"].get("voltage_map", [])}
    cells = find(library, "cell", "supply_sensor")
    if not check(len(cells) == 1, f"{tag}: one cell supply_sensor"):
        return
    cell = cells[0]
    check(float(cell["attrs"].get("area", "nan")) == OUTLINE_UM[0] * OUTLINE_UM[1], f"{tag}: area equals the outline")

    kinds = {}
    arcs = {}
    for pg_pin in find(cell, "pg_pin"):
        kinds[pg_pin["args"][0]] = pg_pin["attrs"].get("pg_type", "").replace("primary_", "")
        check(pg_pin["attrs"].get("voltage_name") in voltages, f"{tag}: {pg_pin['args'][0]} voltage_name in voltage_map")
    bus_types = {group["args"][0]: group["attrs"] for group in find(library, "type")}
    for pin in find(cell, "pin"):
        kinds[pin["args"][0]] = pin["attrs"].get("direction")
        arcs[pin["args"][0]] = find(pin, "timing")
        if pin["attrs"].get("clock") == "true":
            check(float(pin["attrs"].get("capacitance", 0)) > 0, f"{tag}: clock pin {pin['args'][0]} has a capacitance")
    for bus in find(cell, "bus"):
        bus_type = bus_types.get(bus["attrs"].get("bus_type"), {})
        low, high = sorted((int(bus_type.get("bit_from", 0)), int(bus_type.get("bit_to", 0))))
        check(int(bus_type.get("bit_width", -1)) == high - low + 1, f"{tag}: bus {bus['args'][0]} width")
        for bit in range(low, high + 1):
            kinds[f"{bus['args'][0]}[{bit}]"] = bus["attrs"].get("direction")
            arcs[f"{bus['args'][0]}[{bit}]"] = find(bus, "timing")

    check(kinds == EXPECTED_PINS, f"{tag}: pins and directions {sorted(kinds.items())}")
    lef_kinds = {name: lef_kind(pin) for name, pin in lef_view["pins"].items()}
    check(kinds == lef_kinds, f"{tag}: pins and directions equal the LEF's")
    check(kinds.get("clk") == "input" and not arcs.get("alarm"), f"{tag}: alarm has no timing arc")

    scale_ns = {"1ps": 0.001, "1ns": 1.0}.get(own["time_unit"])
    for bit in range(10):
        timings = arcs.get(f"code[{bit}]", [])
        good = len(timings) == 1 and timings[0]["attrs"].get("related_pin") == "clk" \
            and timings[0]["attrs"].get("timing_type") == "rising_edge"
        delays = []
        for table in ("cell_rise", "cell_fall"):
            for group in find(timings[0], table) if timings else []:
                for row in group["attrs"].get("values", []):
                    delays += [float(value) for text in row for value in text.split(",")]
        good = good and scale_ns is not None and len(delays) > 0 \
            and all(abs(delay * scale_ns - CODE_DELAY_NS) < 1e-9 for delay in delays)
        good = good and all(find(timings[0], table) for table in ("rise_transition", "fall_transition"))
        check(good, f"{tag}: code[{bit}] rises {CODE_DELAY_NS} ns after clk with slew tables")


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def read_layer_map(lyt_path):
    text = open(lyt_path).read()
    entries = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S).group(1)
    layers = {}
    for entry in re.findall(r"'([^']+)'", entries):
        name, numbers = (part.strip() for part in entry.split(":"))
        layers[name] = tuple(int(number) for number in numbers.split("/"))
    return layers


def check_gds(path, lyt_path, lef_view):
    layers = read_layer_map(lyt_path)
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if not check(tops == ["supply_sensor"], f"gds: one top cell supply_sensor ({tops})"):
        return
    cell = layout.cell("supply_sensor")
    scale = layout.dbu * 1000
    to_nm_grid = db.ICplxTrans(scale)

    def region(name):
        index = layout.find_layer(*layers[name])
        if index is None:
            return db.Region()
        return db.Region(cell.begin_shapes_rec(index)).transformed(to_nm_grid)

    boundary = region("BOUNDARY")
    check(boundary.bbox() == db.Box(0, 0, *lef_view["size"]) and boundary.count() == 1, f"gds: boundary {boundary.bbox()}")

    labels = {}
    for name in layers:
        if name.endswith(".PIN"):
            index = layout.find_layer(*layers[name])
            if index is None:
                continue
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    point = db.Point(round(shape.text.x * scale), round(shape.text.y * scale))
                    labels.setdefault(shape.text.string, []).append((name[:-4], point))

    check(set(labels) == set(lef_view["pins"]), f"gds: labels equal the LEF's pins ({sorted(labels)})")
    for name, pin in lef_view["pins"].items():
        for layer, box in pin["shapes"]:
            drawn = region(layer) & db.Region(box)
            pinned = region(layer + ".PIN") & db.Region(box)
            check(drawn.area() == box.area() and pinned.area() == box.area(), f"gds: {name} drawn and marked on {layer}")
            check(any(label_layer == layer and box.contains(point) for label_layer, point in labels.get(name, [])),
                  f"gds: {name} label on its {layer} shape")
    for layer in BLOCKED_LAYERS:
        pins = db.Region()
        for pin in lef_view["pins"].values():
            for pin_layer, box in pin["shapes"]:
                if pin_layer == layer:
                    pins.insert(box)
        check((region(layer) - pins).is_empty(), f"gds: nothing on {layer} but pins")


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

def model_ports(path, module):
    text = re.sub(r"//.*", "", open(path).read())
    header = re.search(rf"module\s+{module}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        return {}
    ports = {}
    direction = None
    for declaration in header.group(1).split(","):
        match = re.match(r"\s*(input|output|inout)?\s*(?:reg|wire|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$", declaration)
        if not match:
            return {"unparsed": declaration.strip()}
        direction = match.group(1) or direction
        if match.group(2):
            low, high = sorted((int(match.group(2)), int(match.group(3))))
            for bit in range(low, high + 1):
                ports[f"{match.group(4)}[{bit}]"] = direction
        else:
            ports[match.group(4)] = direction
    return ports


def check_model(path, module, lef_view):
    ports = model_ports(path, module)
    signals = {name: lef_kind(pin) for name, pin in lef_view["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    check(ports == signals, f"model {module}: ports equal the LEF's signal pins")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--views", default="views")
parser.add_argument("--gds", default="build/views/supply_sensor.gds")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
tracks_tcl = os.path.join(platform, "openRoad", "make_tracks.tcl")
lyt = os.path.join(platform, "KLayout", "asap7.lyt")
kit_libs = {corner: os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_SEQ_RVT_{kit}_nldm_220123.lib")
            for corner, kit in KIT_CORNERS.items()}

try:
    tech, grid = read_tech(tech_lef)
    tracks = read_tracks(tracks_tcl)
    lef_view = read_macro_lef(os.path.join(args.views, "supply_sensor.lef"), "supply_sensor")
    check_lef(lef_view, tech, grid, tracks)
    for corner in KIT_CORNERS:
        check_liberty(os.path.join(args.views, f"supply_sensor_{corner}.lib"), corner, kit_libs[corner], lef_view)
    check_gds(args.gds, lyt, lef_view)
    check_model(os.path.join(args.views, "supply_sensor.sv"), "supply_sensor", lef_view)
    ram_view = read_macro_lef(os.path.join(platform, "lef", "fakeram7_64x256.lef"), "fakeram7_64x256")
    check_model(os.path.join(args.views, "fakeram7_64x256.sv"), "fakeram7_64x256", ram_view)
except Exception as error:
    check(False, f"check could not run: {type(error).__name__}: {error}")

print(f"{len(passed)} passed, {len(failed)} failed")
sys.exit(1 if failed or not passed else 0)
