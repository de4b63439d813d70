"""Faulty copy of the block's LEF: one pin moved inward, under the obstruction of its layer.

Run as: python3 tests/cases/handoff/bury_pin.py BLOCK.lef PIN MICRONS FAULTY.lef
The chip-level read-back must fail on the copy for that pin.
"""

import re
import sys

source, pin, distance, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
text = open(source).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
if size is None or block is None:
    sys.exit(f"bury_pin: no SIZE or no pin {pin} in {source}")
width, height = float(size.group(1)), float(size.group(2))
edges = set()


# Each shape moves away from the edge it touches
def buried(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
    if x1 == 0:
        x1, x2 = x1 + distance, x2 + distance
        edges.add("west")
    elif x2 == width:
        x1, x2 = x1 - distance, x2 - distance
        edges.add("east")
    elif y1 == 0:
        y1, y2 = y1 + distance, y2 + distance
        edges.add("south")
    elif y2 == height:
        y1, y2 = y1 - distance, y2 - distance
        edges.add("north")
    else:
        sys.exit(f"bury_pin: a shape of {pin} touches no edge of the block")
    return f"{match.group(1)}{x1:g} {y1:g} {x2:g} {y2:g}{match.group(3)}"


pin_text, count = re.subn(r"(RECT\s+)([\d.\s]+?)(\s*;)", buried, block.group(0))
if count == 0:
    sys.exit(f"bury_pin: pin {pin} has no RECT")
with open(target, "w") as out:
    out.write(text[:block.start()] + pin_text + text[block.end():])
print(f"bury_pin: {pin} moved {distance:g} um inward from the {' and '.join(sorted(edges))} edge, {count} shapes, in {target}")
