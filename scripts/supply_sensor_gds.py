#!/usr/bin/env python3
# ============================================================================
# supply_sensor_gds.py : GDS abstract of the sensor from its LEF
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def read_layer_map(lyt_path):
    text = open(lyt_path).read()
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        sys.exit(f"no LEF/DEF layer map in {lyt_path}")
    layers = {}
    for entry in re.findall(r"'([^']+)'", match.group(1)):
        name, numbers = (part.strip() for part in entry.split(":"))
        layer, datatype = numbers.split("/")
        layers[name] = (int(layer), int(datatype))
    return layers


def read_lef(lef_path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    for line in open(lef_path):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and pin and words[1:] == [pin]:
            pin = None
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            pins[pin].append((layer, [float(value) for value in words[1:5]]))
    if not (macro and size and pins):
        sys.exit(f"{lef_path}: macro, size or pins missing")
    return macro, size, pins


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layers = read_layer_map(args.lyt)
macro, size, pins = read_lef(args.lef)

# Keep the database unit of the kit's cell GDS. Read into a layout with
# another unit, a file changes that layout's unit, and some of the kit's
# shapes lie between 1 nm grid points.
layout = db.Layout()
layout.dbu = 0.00025
cell = layout.create_cell(macro)

# Outline
boundary = layout.layer(*layers["BOUNDARY"])
cell.shapes(boundary).insert(db.DBox(0, 0, size[0], size[1]))

# Pins as drawing, pin shape and label
for name, shapes in pins.items():
    for layer_name, (x1, y1, x2, y2) in shapes:
        box = db.DBox(x1, y1, x2, y2)
        drawing = layout.layer(*layers[layer_name])
        pin_layer = layout.layer(*layers[layer_name + ".PIN"])
        cell.shapes(drawing).insert(box)
        cell.shapes(pin_layer).insert(box)
        cell.shapes(pin_layer).insert(db.DText(name, db.DTrans(box.center().x, box.center().y)))

layout.write(args.out)
print(f"{args.out}: {macro} {size[0]:g} x {size[1]:g} um, {len(pins)} pins")
