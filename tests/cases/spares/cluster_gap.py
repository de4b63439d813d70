# A copy of a database with the spare cluster removed whose loss leaves the most registers out of reach

import collections
import math
import re
import sys

import odb

REACH_UM = 150.0

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

members = collections.defaultdict(list)
for inst in block.getInsts():
    match = re.match(r"(spare_c\d{3})_", inst.getName())
    if match:
        members[match.group(1)].append(inst)
if len(members) < 2:
    sys.exit(f"cluster_gap: {len(members)} spare clusters in {source}")


def centre(insts):
    boxes = [inst.getBBox() for inst in insts]
    return (sum(box.xMin() + box.xMax() for box in boxes) / 2 / len(boxes) / dbu,
            sum(box.yMin() + box.yMax() for box in boxes) / 2 / len(boxes) / dbu)


centres = {cluster: centre(insts) for cluster, insts in members.items()}

# Registers that only their nearest cluster reaches
orphans = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isSequential() or master.isBlock() or inst.getName().startswith("spare_"):
        continue
    x, y = centre([inst])
    distances = sorted((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centres.items())
    if distances[0][0] <= REACH_UM < distances[1][0]:
        orphans[distances[0][1]] += 1
if not orphans:
    sys.exit("cluster_gap: every register is within reach of two clusters, so no gap can be planted")
cluster, count = orphans.most_common(1)[0]

nets = set()
for inst in members[cluster]:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getName().startswith(cluster):
            nets.add(iterm.getNet().getName())
    inst.setDoNotTouch(False)
    odb.dbInst_destroy(inst)
for name in nets:
    odb.dbNet_destroy(block.findNet(name))
odb.write_db(db, target)
print(f"cluster {cluster} removed, {count} registers beyond {REACH_UM:.0f} um")
