# Picture of acq_engine's units on a placed or routed database

import argparse
import collections
import colorsys
import os
import re
import statistics
import subprocess
import sys
import tempfile

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import units

parser = argparse.ArgumentParser()
parser.add_argument("--db", default="build/flow/final.odb", help="placed or routed database")
parser.add_argument("--out", default="doc/floorplan_units.png")
parser.add_argument("--design", default="design.json")
parser.add_argument("--width", type=int, default=1800, help="picture width in pixels")
parser.add_argument("--caption", default="", help="line under the legend, such as the run")
arguments = parser.parse_args()

# Colours, the lanes shaded by index
unit_colour = {
    "front end": "#f08c28",
    "sample buffer": "#8c5a2e",
    "bin reader": "#e41a1c",
    "code memory and replica": "#b07ad0",
    "lanes": None,
    "search sequencer": "#e8c820",
    "combiner 0": "#2e9e3e",
    "combiner 1": "#8fd17f",
    "detector": "#f06eb4",
    "registers": "#4fb7a0",
    "result port": "#a0141e",
    "AHB slave": "#5b3a99",
    "bridge": "#c9b3e6",
}
clock_colour = "#a8a8a8"
other_colour = "#dcdcdc"


# Database
database = odb.dbDatabase.create()
if odb.read_db(database, arguments.db) is None:
    sys.exit(f"unit_map: cannot read {arguments.db}")
block = database.getChip().getBlock()
cells = [inst for inst in block.getInsts() if not inst.getMaster().getName().startswith("sg13g2_fill")]

# Units of the cells
label, lane_index = units.attribute(block, units.Hierarchy(arguments.design))
by_id = {inst.getId(): inst for inst in cells}

lanes = max(lane_index.values()) + 1


def lane_colour(index):
    # Lane 0 light blue, the last lane dark blue
    fraction = index / (lanes - 1)
    red, green, blue = colorsys.hsv_to_rgb(0.58 + 0.06 * fraction, 0.25 + 0.75 * fraction, 0.98 - 0.55 * fraction)
    return "#%02x%02x%02x" % (int(255 * red), int(255 * green), int(255 * blue))


# Macros by master and path, as the floorplan names them
macro_names = {}
for inst in cells:
    if not inst.getMaster().isBlock():
        continue
    numbers = re.findall(r"\d+", inst.getName())
    if "1P" in inst.getMaster().getName():
        macro_names[inst.getId()] = "CODE"
    elif "buffer" in inst.getName():
        macro_names[inst.getId()] = f"SB{numbers[-1]}"
    else:
        macro_names[inst.getId()] = f"BANK{numbers[-1]}"

# Drawing in ImageMagick's vector format
die = block.getDieArea()
margin = 130
margin_y = 50
legend_width = 300
scale = (arguments.width - 2 * margin - legend_width) / die.dx()
height = int(die.dy() * scale) + 2 * margin_y


def point(x, y):
    return margin + (x - die.xMin()) * scale, margin_y + (die.yMax() - y) * scale


def box(rect, grow=0.0):
    x1, y1 = point(rect.xMin(), rect.yMax())
    x2, y2 = point(rect.xMax(), rect.yMin())
    return f"{x1 - grow:.1f},{y1 - grow:.1f} {x2 + grow:.1f},{y2 + grow:.1f}"


def text(x, y, words, size, anchor="middle", weight="normal"):
    # White halo under the words so that they read over any colour
    words = words.replace("'", "")
    common = f"font DejaVu-Sans-Bold\nfont-size {size}\ntext-anchor {anchor}\n" if weight == "bold" else \
        f"font DejaVu-Sans\nfont-size {size}\ntext-anchor {anchor}\n"
    return [common + f"stroke white\nstroke-width 4\nfill white\ntext {x:.1f},{y:.1f} '{words}'",
            common + f"stroke none\nfill black\ntext {x:.1f},{y:.1f} '{words}'"]


drawing = [f"viewbox 0 0 {arguments.width} {height}", "fill white", f"rectangle 0,0 {arguments.width},{height}",
           "stroke none", "fill #f4f4f4", f"rectangle {box(die)}"]
counts = collections.Counter()
positions = collections.defaultdict(list)
lane_positions = collections.defaultdict(list)
for inst in cells:
    if inst.getMaster().isBlock():
        continue
    unit = label.get(inst.getId())
    counts[unit or "other"] += 1
    if unit == "lanes":
        colour = lane_colour(lane_index.get(inst.getId(), lanes // 2))
    else:
        colour = unit_colour.get(unit, clock_colour if unit == "clock tree" else other_colour)
    drawing.append(f"fill {colour}\nrectangle {box(inst.getBBox(), 0.3)}")
    centre = point((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2, (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2)
    if unit and unit != "clock tree":
        positions[unit].append(centre)
    if unit == "lanes" and inst.getId() in lane_index:
        lane_positions[lane_index[inst.getId()]].append(centre)

labels = []
for inst_id, name in sorted(macro_names.items(), key=lambda item: item[1]):
    rect = by_id[inst_id].getBBox()
    drawing.append(f"fill #fafafa\nstroke #202020\nstroke-width 2\nrectangle {box(rect)}\nstroke none")
    x1, y1 = point(rect.xMin(), rect.yMax())
    x2, y2 = point(rect.xMax(), rect.yMin())
    owner = units.unit_of(by_id[inst_id].getName().replace("\\", "").split("."))
    labels += text((x1 + x2) / 2, (y1 + y2) / 2 + 6, name, 22, weight="bold")
    labels += text((x1 + x2) / 2, (y1 + y2) / 2 + 30, f"({owner})", 14)

# Unit names on the densest part of each unit, lanes every ten
placed = []
for inst_id in macro_names:
    rect = by_id[inst_id].getBBox()
    x1, y1 = point(rect.xMin(), rect.yMax())
    x2, y2 = point(rect.xMax(), rect.yMin())
    placed.append((x1 - 8, y1 - 40, x2 + 8, y2 + 8))


def densest(centres, pitch=50):
    grid = collections.Counter((int(x // pitch), int(y // pitch)) for x, y in centres)

    def around(key):
        return sum(grid[(key[0] + dx, key[1] + dy)] for dx in (-1, 0, 1) for dy in (-1, 0, 1))

    best = max(grid, key=around)
    near = [(x, y) for x, y in centres if abs(x // pitch - best[0]) <= 1 and abs(y // pitch - best[1]) <= 1]
    return statistics.mean(x for x, _ in near), statistics.mean(y for _, y in near)


def free_text(x, y, words, size, weight="normal"):
    # Move a name off the names already placed, with a leader line back to its cells
    width = 0.62 * size * len(words)
    offsets = [(0, 0)] + [(dx * width * 0.6, dy * (size + 4)) for ring in range(1, 6)
                          for dx in range(-ring, ring + 1) for dy in range(-ring, ring + 1) if max(abs(dx), abs(dy)) == ring]
    for dx, dy in sorted(offsets, key=lambda offset: abs(offset[0]) / 3 + abs(offset[1])):
        area = (x + dx - width / 2, y + dy - size, x + dx + width / 2, y + dy + 4)
        if not any(area[0] < other[2] and other[0] < area[2] and area[1] < other[3] and other[1] < area[3] for other in placed):
            break
    placed.append(area)
    words_x, words_y = (area[0] + area[2]) / 2, area[3] - 4
    leader = []
    if abs(words_x - x) + abs(words_y - y) > size:
        leader = [f"stroke black\nstroke-width 1\nline {x:.1f},{y:.1f} {words_x:.1f},{words_y - size / 2:.1f}\nstroke none",
                  f"fill black\ncircle {x:.1f},{y:.1f} {x + 2.5:.1f},{y:.1f}"]
    return leader + text(words_x, words_y, words, size, weight=weight)


for index in range(0, lanes, 10):
    centres = lane_positions.get(index)
    if centres:
        labels += free_text(statistics.median(x for x, _ in centres), statistics.median(y for _, y in centres), f"lane {index}", 14)
# The sample buffer's own cells are the tie cells along its macros' pin edges, named on the macros
for unit, centres in sorted(positions.items(), key=lambda item: len(item[1])):
    if unit not in ("lanes", "sample buffer") and len(centres) >= 20:
        labels += free_text(*densest(centres), unit, 17, weight="bold")

# Signal pins, enlarged, with the name of each group outside its edge
pin_groups = [("RF port", r"rf_|clk_sample|rst_sample_n"), ("AHB", r"ahb_|irq|clk_ahb|rst_ahb_n"),
              ("result port", r"res_"), ("clk_core, scan", r"clk_core|rst_core_n|scan_|test_mode")]
pin_centres = collections.defaultdict(list)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        rect = bpin.getBBox()
        drawing.append(f"fill #000000\nrectangle {box(rect, 1.5)}")
        group = next((group for group, pattern in pin_groups if re.match(pattern, bterm.getName())), None)
        if group:
            pin_centres[group].append(point((rect.xMin() + rect.xMax()) / 2, (rect.yMin() + rect.yMax()) / 2))
west, north = point(die.xMin(), die.yMax())
east, south = point(die.xMax(), die.yMin())
for group, centres in pin_centres.items():
    x = statistics.mean(x for x, _ in centres)
    y = statistics.mean(y for _, y in centres)
    if abs(x - west) < 5:
        labels += text(west - 8, y + 5, group, 14, anchor="end")
    elif abs(x - east) < 5:
        labels += text(east + 8, y + 5, group, 14, anchor="start")
    else:
        labels += text(x, north - 12, group, 14)
drawing.append(f"fill none\nstroke #202020\nstroke-width 1\nrectangle {box(die)}\nstroke none")

# Legend with the cell count of each unit
legend_x = arguments.width - legend_width + 10
row = margin_y
legend = [(unit, unit_colour[unit]) for unit, _ in units.UNITS] + [("clock tree", clock_colour), ("other", other_colour)]
for unit, colour in legend:
    name = f"lanes 0 to {lanes - 1}" if unit == "lanes" else unit
    if unit == "lanes":
        for step in range(lanes):
            drawing.append(f"fill {lane_colour(step)}\nrectangle {legend_x + step * 22 / lanes:.1f},{row} {legend_x + (step + 1) * 22 / lanes:.1f},{row + 16}")
    else:
        drawing.append(f"fill {colour}\nrectangle {legend_x},{row} {legend_x + 22},{row + 16}")
    labels += text(legend_x + 30, row + 14, f"{name} ({counts[unit]:,})", 14, anchor="start")
    row += 26
for line in ("cells drawn, filler aside", "drawn by flow/unit_map.py", f"from {arguments.db}", arguments.caption):
    row += 20
    labels += text(legend_x, row, line, 13, anchor="start")

# Picture
with tempfile.TemporaryDirectory() as folder:
    vector = os.path.join(folder, "unit_map.mvg")
    with open(vector, "w") as file:
        file.write("\n".join(drawing + labels) + "\n")
    subprocess.run(["convert", f"mvg:{vector}", "-strip", f"PNG8:{arguments.out}"], check=True)

for unit, count in counts.most_common():
    print(f"unit_map: {unit:24s} {count:6d} cells")
print(f"unit_map: {arguments.out} from {arguments.db}")
