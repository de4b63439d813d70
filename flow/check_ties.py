# Own check of the shared tie cells: loads within the fanout limit and near their tie

import argparse
import collections
import os
import sys

import odb

FANOUT_LIMIT = 8
SPAN_UM = 100.0

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

db = odb.dbDatabase.create()
if not os.path.isfile(arguments.db) or odb.read_db(db, arguments.db) is None or db.getChip() is None:
    sys.exit(f"check_ties: cannot read {arguments.db}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Tie nets of the design, the spares' own and those on output ports aside
# A net's span is the half perimeter of the box around the tie's and its loads' pins.
failures = []
spans = []
lines = [f"# Tie nets of {arguments.db}, written by flow/check_ties.py; span in um, half perimeter of the pins' box",
         f"{'net':<40} {'loads':>5} {'span':>8}"]
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("sg13g2_tie") or inst.getName().startswith("spare_"):
        continue
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    net = outputs[0].getNet() if outputs else None
    if net is None:
        failures.append(f"{inst.getName()} drives no net")
        continue
    if net.getBTerms():
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads:
        failures.append(f"{net.getName()} has no load")
        continue
    boxes = [iterm.getBBox() for iterm in loads + outputs]
    span = (max(box.xMax() for box in boxes) - min(box.xMin() for box in boxes)
            + max(box.yMax() for box in boxes) - min(box.yMin() for box in boxes)) / dbu
    spans.append(span)
    lines.append(f"{net.getName():<40} {len(loads):>5} {span:8.1f}")
    if len(loads) > FANOUT_LIMIT:
        failures.append(f"{net.getName()} has {len(loads)} loads, over the fanout limit of {FANOUT_LIMIT}")
    if span > SPAN_UM:
        failures.append(f"{net.getName()} spans {span:.1f} um, over {SPAN_UM:.0f} um")

if not spans:
    failures.append("no tie net found")
histogram = collections.Counter(min(int(span // 20) * 20, 100) for span in spans)
lines += ["", "span (um)   nets"] + [f"{low:>3} to {low + 20:<4} {count:>6}" for low, count in sorted(histogram.items())]
lines += [f"FAIL {failure}" for failure in failures]
with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")

summary = f"{len(spans)} tie nets, widest {max(spans, default=0):.1f} um (limit {SPAN_UM:.0f} um)"
if failures:
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    print(f"check_ties: FAIL, {len(failures)} findings; {summary}")
    sys.exit(1)
print(f"check_ties: PASS, {summary}")
