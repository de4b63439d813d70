# Buffers and delay cells of acq_engine by origin at each flow stage, and by unit at the last

import argparse
import collections
import re
import sys

import odb

sys.path.insert(0, "flow")
import units  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--db", nargs="+", required=True, help="stage databases, in flow order")
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")

# Origin by the name that each step gives its cells
ORIGINS = [
    ("synthesis", r"_\d+_$|\$"),
    ("port buffers", r"(input|output)\d+$"),
    ("placement repair", r"(place|fanout|wire|load_slew|split|max_length|rebuffer)\d+$"),
    ("scan stitching", r"scan_(in|out)_"),
    ("clock tree", r"(clk|clkbuf|clkload|cts|clone_\d+_clk)"),
    ("SRAM input hold", r"sram_input"),
    ("hold repair", r"hold\d+$"),
    ("spare cells", r"spare_"),
]


def origin_of(name):
    for origin, pattern in ORIGINS:
        if re.search(pattern, name) if origin == "synthesis" else re.match(pattern, name):
            return origin
    return "other: " + (re.sub(r"[\d_]+$", "", name) or name)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        sys.exit(f"buffer_census: cannot read {path}")
    return database.getChip().getBlock()


lines = ["# Buffers and delay cells by origin, written by flow/buffer_census.py; cells and um2", ""]
columns = []
counts = collections.OrderedDict()
last_block = None
for path in arguments.db:
    block = load(path)
    dbu = block.getDbUnitsPerMicron()
    stage = path.rsplit("/", 1)[-1].removesuffix(".odb")
    columns.append(stage)
    for inst in block.getInsts():
        master = inst.getMaster()
        if not BUFFER.match(master.getName()):
            continue
        name = inst.getName().replace("\\", "")
        entry = counts.setdefault(origin_of(name), collections.defaultdict(lambda: [0, 0.0]))
        entry[stage][0] += 1
        entry[stage][1] += master.getWidth() * master.getHeight() / dbu / dbu
    last_block = block

width = max([len(origin) for origin in counts] + [24])
lines.append(f"{'origin':<{width}}" + "".join(f"{stage:>20}" for stage in columns))
totals = collections.defaultdict(lambda: [0, 0.0])
for origin, by_stage in counts.items():
    cells = []
    for stage in columns:
        count, area = by_stage.get(stage, [0, 0.0])
        totals[stage][0] += count
        totals[stage][1] += area
        cells.append(f"{count:>8,} {area:>10,.0f}" if count else f"{'':>19}")
    lines.append(f"{origin:<{width}}" + "".join(f" {cell}" for cell in cells))
lines.append(f"{'total':<{width}}" + "".join(f" {totals[stage][0]:>8,} {totals[stage][1]:>10,.0f}" for stage in columns))

# Units of the last stage's buffers
label, _ = units.attribute(last_block, units.Hierarchy(arguments.design))
by_unit = collections.Counter()
for inst in last_block.getInsts():
    if BUFFER.match(inst.getMaster().getName()):
        by_unit[label.get(inst.getId(), "no unit found")] += 1
lines += ["", f"By unit at {columns[-1]}"]
for unit, count in by_unit.most_common():
    lines.append(f"{unit:<{width}} {count:>8,}")

with open(arguments.out, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
