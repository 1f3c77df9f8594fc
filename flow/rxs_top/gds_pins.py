# ============================================================================
# gds_pins.py : top port shapes copied onto the drawn metal
# ============================================================================
#
# klayout -zz -rd in_gds=IN -rd out_gds=OUT -r gds_pins.py

import klayout.db as db

# The merge writes the top's ports on the pin purpose (datatype 251) of each
# metal only. A wire of the chip that ends on a port would then meet no drawn
# metal, so each port shape of the top cell is copied to datatype 0.
PIN_DATATYPE = 251
METALS = {f"M{index}": number for index, number in
          zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}

layout = db.Layout()
layout.read(in_gds)
top = layout.top_cell()
copied = {}
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawn_layer = layout.layer(number, 0)
    for shape in top.shapes(pin_layer).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn_layer).insert(shape)
            copied[name] = copied.get(name, 0) + 1
if not copied:
    raise SystemExit("gds_pins.py: no port shapes found in " + in_gds)
layout.write(out_gds)
print("gds_pins.py: port shapes copied to datatype 0: "
      + ", ".join(f"{name} {count}" for name, count in copied.items()))
