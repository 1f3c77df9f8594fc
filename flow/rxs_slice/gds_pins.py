# ============================================================================
# gds_pins.py : slice pin shapes copied onto the drawn metal
# ============================================================================
#
# klayout -zz -rd in_gds=IN -rd out_gds=OUT -r gds_pins.py

import klayout.db as db

# The flow writes the pins of the block on the pin purpose (datatype 251)
# only. A wire of the top that ends on a pin would then meet no drawn
# metal in the GDS, so each pin shape is copied to datatype 0.
PIN_DATATYPE = 251
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60}

layout = db.Layout()
layout.read(in_gds)
top = layout.top_cell()
copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawn_layer = layout.layer(number, 0)
    for shape in top.shapes(pin_layer).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn_layer).insert(shape)
            copied += 1
if copied == 0:
    raise SystemExit("gds_pins.py: no pin shapes found in " + in_gds)
layout.write(out_gds)
print(f"gds_pins.py: {copied} pin shapes copied to datatype 0")
