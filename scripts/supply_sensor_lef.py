#!/usr/bin/env python3
# ============================================================================
# supply_sensor_lef.py : writes the supply sensor LEF
# ============================================================================

import argparse

# ----------------------------------------------------------------------------
# Geometry in um
# ----------------------------------------------------------------------------

WIDTH = 20.0
HEIGHT = 20.0

SIGNAL_PINS = ["clk"] + [f"code[{bit}]" for bit in range(10)] + ["alarm"]
FIRST_PIN_X = 4.716        # an M5 track, 0.012 + 98 x 0.048
PIN_PITCH = 0.960          # 20 M5 tracks
PIN_LENGTH = 0.096         # above the M4 minimum area of 0.002 um2
PIN_WIDTH = 0.024          # M4 minimum width, centred on the track at y = 0.012

# The router reaches a south-edge M4 pin only by a via from M3 or M5, and
# takes the blockage as wide metal (0.072 um spacing), so each signal pin gets
# an open window on M3 to M5.
WINDOW_HALF_WIDTH = 0.144
WINDOW_DEPTH = 0.120

SUPPLY_PINS = [
    ("VDDA", "POWER", 13.888, 14.176),    # M6 track at y = 14.032
    ("VSSA", "GROUND", 5.824, 6.112),     # M6 track at y = 5.968
]


def rect(x1, y1, x2, y2):
    return f"RECT {x1:7.3f} {y1:7.3f} {x2:7.3f} {y2:7.3f} ;"


def signal_pin(name, centre):
    direction = "INPUT" if name == "clk" else "OUTPUT"
    return f"""  PIN {name}
    DIRECTION {direction} ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        {rect(centre - PIN_LENGTH / 2, 0.0, centre + PIN_LENGTH / 2, PIN_WIDTH)}
    END
  END {name}
"""


def supply_pin(name, use, bottom, top):
    return f"""  PIN {name}
    DIRECTION INOUT ;
    USE {use} ;
    PORT
      LAYER M6 ;
        {rect(0.0, bottom, WIDTH, top)}
    END
  END {name}
"""


def blocked_with_windows(layer, centres):
    lines = [f"    LAYER {layer} ;", f"      {rect(0.0, WINDOW_DEPTH, WIDTH, HEIGHT)}"]
    edges = [0.0]
    for centre in centres:
        edges += [centre - WINDOW_HALF_WIDTH, centre + WINDOW_HALF_WIDTH]
    edges.append(WIDTH)
    for left, right in zip(edges[0::2], edges[1::2]):
        lines.append(f"      {rect(left, 0.0, right, WINDOW_DEPTH)}")
    return "\n".join(lines)


def blocked_around_supplies(layer):
    lines = [f"    LAYER {layer} ;"]
    bottom = 0.0
    for _, _, pin_bottom, pin_top in sorted(SUPPLY_PINS, key=lambda pin: pin[2]):
        lines.append(f"      {rect(0.0, bottom, WIDTH, pin_bottom)}")
        bottom = pin_top
    lines.append(f"      {rect(0.0, bottom, WIDTH, HEIGHT)}")
    return "\n".join(lines)


def lef_text():
    centres = [FIRST_PIN_X + index * PIN_PITCH for index in range(len(SIGNAL_PINS))]
    full = f"      {rect(0.0, 0.0, WIDTH, HEIGHT)}"
    parts = [f"""# ============================================================================
# supply_sensor.lef : sensor abstract, written by scripts/supply_sensor_lef.py
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO supply_sensor
  CLASS BLOCK ;
  FOREIGN supply_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;
  SYMMETRY X Y ;

  # --------------------------------------------------------------------------
  # Signal pins
  # --------------------------------------------------------------------------
  # The macro must be placed with its origin on the 0.048 um grid to keep
  # these M4 stubs on the top's M4 and M5 tracks.
"""]
    parts += [signal_pin(name, centre) for name, centre in zip(SIGNAL_PINS, centres)]
    parts.append("""  # --------------------------------------------------------------------------
  # Supply pins
  # --------------------------------------------------------------------------
  # VDDA and VSSA run the full width, so M6 straps at either side or vias
  # from any M7 strap across the macro can reach them.
""")
    parts += [supply_pin(*pin) for pin in SUPPLY_PINS]
    parts.append("""  # --------------------------------------------------------------------------
  # Obstructions
  # --------------------------------------------------------------------------
  # M1 to M6 are blocked apart from the pins and their via windows on M3 to
  # M5. M7 and above stay free for routing across the sensor.

  OBS""")
    parts.append("\n".join([
        "    LAYER M1 ;", full,
        "    LAYER M2 ;", full,
        blocked_with_windows("M3", centres),
        blocked_with_windows("M4", centres),
        blocked_with_windows("M5", centres),
        blocked_around_supplies("M6"),
    ]))
    parts.append("""  END

END supply_sensor

END LIBRARY
""")
    return "\n".join(parts)


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.out, "w") as lef:
    lef.write(lef_text())
