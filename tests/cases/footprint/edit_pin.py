"""Faulty copy of the block's LEF: one pin moved by one routing track along its edge, or put on another layer.

Run as: python3 tests/cases/footprint/edit_pin.py BLOCK.lef PIN (track | layer LAYER) FAULTY.lef
The footprint check must reject the copy for that pin alone.
"""

import re
import sys
from decimal import Decimal

source, pin, edit, target = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[-1]
new_layer = sys.argv[4] if edit == "layer" and len(sys.argv) == 6 else None
if edit not in ("track", "layer") or (edit == "layer") != (new_layer is not None):
    sys.exit("edit_pin: give 'track' or 'layer LAYER'")
text = open(source).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
if size is None or block is None:
    sys.exit(f"edit_pin: no SIZE or no pin {pin} in {source}")
width = Decimal(size.group(1))

# Tracks of the floorplan: 0.42 um in y and 0.48 um in x on Metal1 to Metal5.
# A pin on the west or east edge moves one track north, any other one track east.
y_pitch = Decimal("0.42")
x_pitch = Decimal("0.48")


def moved(match):
    x1, y1, x2, y2 = (Decimal(value) for value in match.group(2).split())
    if x1 == 0 or x2 == width:
        y1, y2 = y1 + y_pitch, y2 + y_pitch
    else:
        x1, x2 = x1 + x_pitch, x2 + x_pitch
    return f"{match.group(1)}{x1} {y1} {x2} {y2}{match.group(3)}"


if edit == "track":
    pin_text, count = re.subn(r"(RECT\s+)([\d.\s]+?)(\s*;)", moved, block.group(0))
    change = "moved one track along its edge"
else:
    pin_text, count = re.subn(r"(LAYER\s+)(\S+)(\s*;)", rf"\g<1>{new_layer}\g<3>", block.group(0))
    change = f"put on {new_layer}"
if count == 0:
    sys.exit(f"edit_pin: pin {pin} has no shape to edit")
with open(target, "w") as out:
    out.write(text[:block.start()] + pin_text + text[block.end():])
print(f"edit_pin: {pin} {change}, {count} shapes, in {target}")
