# Own check of the spare cells and of their reach from every register

import argparse
import collections
import math
import os
import re
import sys

import odb

REACH_UM = 150.0
TIE_FANOUT = 8

# Cluster contents and the tie level of each input, as flow/spares.tcl builds them
PLAN = {
    "sdfrbp": ("sg13g2_sdfrbp_1", 1, {"D": "lo", "SCD": "lo", "SCE": "lo", "CLK": "lo", "RESET_B": "lo"}),
    "buf8": ("sg13g2_buf_8", 1, {"A": "lo"}),
    "mux2": ("sg13g2_mux2_1", 1, {"A0": "lo", "A1": "lo", "S": "lo"}),
    "xor2": ("sg13g2_xor2_1", 1, {"A": "lo", "B": "lo"}),
    "a21oi": ("sg13g2_a21oi_1", 1, {"A1": "hi", "A2": "lo", "B1": "lo"}),
    "o21ai": ("sg13g2_o21ai_1", 1, {"A1": "lo", "A2": "hi", "B1": "hi"}),
    "inv": ("sg13g2_inv_1", 2, {"A": "lo"}),
    "nand2": ("sg13g2_nand2_1", 2, {"A": "hi", "B": "hi"}),
    "nor2": ("sg13g2_nor2_1", 2, {"A": "lo", "B": "lo"}),
}
TIES = {"tiehi": ("sg13g2_tiehi", "L_HI", "hi"), "tielo": ("sg13g2_tielo", "L_LO", "lo")}
SPARE_NAME = re.compile(r"spare_c(\d{3})_([a-z0-9]+)_(\d+)$")

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--picture", help="also draw the spares among the placed cells (ImageMagick MVG)")
parser.add_argument("--tree", action="store_true",
                    help="the clock tree is built: every leaf net of a register must have a load to spare")
parser.add_argument("--used", help="spare table of a metal-only fix: its spares are taken as used")
arguments = parser.parse_args()

db = odb.dbDatabase.create()
if not os.path.isfile(arguments.db) or odb.read_db(db, arguments.db) is None or db.getChip() is None:
    sys.exit(f"check_spares: cannot read {arguments.db}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

findings = collections.defaultdict(list)


def fail(kind, detail):
    findings[kind].append(detail)


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def other_pins(net, own):
    pins = [iterm for iterm in net.getITerms() if iterm.getInst().getName() != own.getName()]
    return pins + list(net.getBTerms())


# Spares of the fix
used = set()
if arguments.used:
    try:
        with open(arguments.used, encoding="utf-8") as handle:
            table = [line.rstrip("\n").split("\t") for line in handle
                     if line.strip() and not line.lstrip().startswith("#")]
    except (OSError, UnicodeDecodeError) as error:
        fail("used table unreadable", f"{arguments.used}: {getattr(error, 'strerror', None) or error}")
        table = []
    if table and "instance" in table[0]:
        column = table[0].index("instance")
        for number, fields in enumerate(table[1:], 1):
            if len(fields) <= column or not fields[column].strip():
                fail("used table unreadable", f"{arguments.used}: row {number} has no instance")
            else:
                used.add(fields[column].strip())
    elif table:
        fail("used table unreadable", f"{arguments.used}: no instance column in the header")
    if not used and "used table unreadable" not in findings:
        fail("used table unreadable", f"{arguments.used} names no spare")
    for name in sorted(used):
        inst = block.findInst(name)
        match = SPARE_NAME.match(name)
        if inst is None:
            fail("used spare not found", name)
        elif match is None or match.group(2) not in PLAN:
            fail("used instance not a spare", f"{name} ({inst.getMaster().getName()})")

# Spares by cluster
spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
clusters = collections.defaultdict(list)
for inst in spares:
    match = SPARE_NAME.match(inst.getName())
    if match is None:
        fail("name off plan", inst.getName())
        continue
    clusters[match.group(1)].append((match.group(2), inst))
if not spares:
    fail("no spares", f"no instance named spare_* in {arguments.db}")

# Contents and placement
for cluster, members in sorted(clusters.items()):
    kinds = collections.Counter(kind for kind, _ in members)
    for kind, (master, count, _) in PLAN.items():
        if kinds[kind] != count:
            fail("contents off plan", f"c{cluster} has {kinds[kind]} {kind}, plan {count}")
    for kind, inst in members:
        expected = PLAN[kind][0] if kind in PLAN else TIES[kind][0] if kind in TIES else None
        if expected is None:
            fail("contents off plan", f"{inst.getName()} is of no planned kind")
        elif inst.getMaster().getName() != expected:
            fail("contents off plan", f"{inst.getName()} is {inst.getMaster().getName()}, plan {expected}")
        if not inst.isPlaced():
            fail("not placed", inst.getName())


def tie_of(net, cluster):
    """The tie cell of this cluster that drives the net, and its level, or why not."""
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or net.getBTerms():
        return None, f"net {net.getName()} has {len(drivers)} drivers and {len(net.getBTerms())} ports"
    driver = drivers[0].getInst()
    match = SPARE_NAME.match(driver.getName())
    if match is None or match.group(1) != cluster or match.group(2) not in TIES:
        return None, f"driven by {driver.getName()}/{drivers[0].getMTerm().getName()}"
    return driver, TIES[match.group(2)][2]


# Inputs, outputs, ties, scan, clock and dont_touch
listing = []
for cluster, members in sorted(clusters.items()):
    for kind, inst in sorted(members, key=lambda member: member[1].getName()):
        name = inst.getName()
        x, y = center(inst)
        if kind in TIES:
            net = inst.findITerm(TIES[kind][1]).getNet()
            loads = [] if net is None else [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if len(loads) > TIE_FANOUT:
                fail("tie over fanout", f"{name} drives {len(loads)} inputs")
            if not inst.isDoNotTouch():
                fail("gate without dont_touch", name)
            listing.append(f"c{cluster} {name:<24} {inst.getMaster().getName():<16} {x:9.2f} {y:9.2f}  "
                           f"loads {len(loads)}")
            continue
        if kind not in PLAN:
            continue

        # Used spare: connections listed, supply pins checked
        if name in used:
            pins = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.getSigType() in ("POWER", "GROUND"):
                    if net is None or net.getSigType() != iterm.getSigType():
                        fail("supply pin off its net", f"{name}/{iterm.getMTerm().getName()}")
                    continue
                pins.append(f"{iterm.getMTerm().getName()}={net.getName() if net is not None else 'open'}")
            listing.append(f"c{cluster} {name:<24} {inst.getMaster().getName():<16} {x:9.2f} {y:9.2f}  "
                           f"used {' '.join(sorted(pins))}")
            continue

        ties = []
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if iterm.getSigType() in ("POWER", "GROUND"):
                if net is None or net.getSigType() != iterm.getSigType():
                    fail("supply pin off its net", f"{name}/{pin}")
                continue
            if iterm.isOutputSignal():
                if net is not None and other_pins(net, inst):
                    fail("output connected", f"{name}/{pin} on net {net.getName()}")
                    scan_loads = [load for load in net.getITerms() if load.getMTerm().getName() == "SCD"]
                    scan_ports = [bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
                    if scan_loads or scan_ports:
                        fail("in a scan chain", f"{name}/{pin} feeds a scan input or port")
                continue
            if net is None:
                fail("input not tied in its own cluster", f"{name}/{pin} is floating")
                ties.append(f"{pin}=open")
                continue
            if net.getSigType() == "CLOCK":
                fail("on a clock net", f"{name}/{pin} on {net.getName()}")
            tie, level = tie_of(net, cluster)
            if tie is None:
                fail("input not tied in its own cluster", f"{name}/{pin} {level}")
                if kind == "sdfrbp" and pin in ("SCD", "SCE"):
                    fail("in a scan chain", f"{name}/{pin} {level}")
                if kind == "sdfrbp" and pin == "CLK":
                    fail("on a clock net", f"{name}/{pin} {level}")
                ties.append(f"{pin}={net.getName()}")
                continue
            if level != PLAN[kind][2].get(pin):
                fail("tie level off plan", f"{name}/{pin} tied {level}, plan {PLAN[kind][2].get(pin)}")
            ties.append(f"{pin}={tie.getName()}")

        # A dont_touch flop would stop the clock tree builder (ODB-0370)
        if kind == "sdfrbp" and inst.isDoNotTouch():
            fail("flop with dont_touch", name)
        if kind != "sdfrbp" and not inst.isDoNotTouch():
            fail("gate without dont_touch", name)
        listing.append(f"c{cluster} {name:<24} {inst.getMaster().getName():<16} {x:9.2f} {y:9.2f}  {' '.join(sorted(ties))}")

# Cluster centres: the mean of the cluster's cell centres
centres = {}
for cluster, members in sorted(clusters.items()):
    points = [center(inst) for _, inst in members]
    centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

# Reach from every register, cell centre to cluster centre
registers = [inst for inst in block.getInsts() if inst.getMaster().isSequential()
             and not inst.getMaster().isBlock() and not inst.getName().startswith("spare_")]
if not registers:
    fail("no registers", f"no register found in {arguments.db}")
nearest = {}
served = collections.Counter()
for register in registers:
    x, y = center(register)
    distances = [(math.hypot(x - cx, y - cy), abs(x - cx) + abs(y - cy), cluster)
                 for cluster, (cx, cy) in centres.items()]
    if not distances:
        break
    distance, manhattan, cluster = min(distances)
    nearest[register.getName()] = (distance, manhattan, cluster)
    served[cluster] += 1
    if distance > REACH_UM:
        fail("register beyond reach", f"{register.getName()} {distance:.1f} um from c{cluster}")

# Free load on every clock leaf
# A spare flop joins the leaf net of the flops around it, and the kit's fanout limit of 8
# holds on clocks, so every net that clocks a flop keeps one load free. Antenna diodes are
# no fanout, and the nets that feed clock gates take no spare flop.
leaf_loads = collections.Counter()
leaf_notes = []
if arguments.tree:
    leaf_nets = {}
    for register in registers:
        clock = register.findITerm("CLK")
        net = clock.getNet() if clock is not None else None
        if net is not None and register.getMaster().getName().startswith("sg13g2_sdf"):
            leaf_nets[net.getName()] = net
    for name, net in leaf_nets.items():
        loads = sum(1 for iterm in net.getITerms()
                    if iterm.isInputSignal() and not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna"))
        leaf_loads[loads] += 1
        joined = sorted(iterm.getInst().getName() for iterm in net.getITerms()
                        if iterm.getInst().getName() in used and iterm.getMTerm().getName() == "CLK")
        if loads == TIE_FANOUT and joined:
            leaf_notes.append(f"clock leaf joined by a used spare: {name} has {loads} loads ({', '.join(joined)})")
        elif loads >= TIE_FANOUT:
            fail("clock leaf without a free load", f"{name} has {loads} loads")

# Report
lines = [f"# Spare cells of {arguments.db}, written by flow/check_spares.py",
         f"# Reach: Euclidean distance from a register's cell centre to the nearest cluster centre "
         f"(mean of its cells' centres), at most {REACH_UM:.0f} um",
         "", f"{'cluster':<7} {'cells':>5} {'centre x':>9} {'centre y':>9} {'registers':>9}"]
for cluster, (cx, cy) in sorted(centres.items()):
    lines.append(f"c{cluster:<6} {len(clusters[cluster]):>5} {cx:9.2f} {cy:9.2f} {served[cluster]:>9}")
lines += ["", f"{'cluster':<7} {'instance':<24} {'cell':<16} {'x':>9} {'y':>9}  ties"] + listing
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares) / dbu / dbu
types = collections.Counter(inst.getMaster().getName() for inst in spares)
lines += ["", "cell                 count"] + [f"{cell:<20} {count:>5}" for cell, count in sorted(types.items())]
lines.append(f"spare area {area:.1f} um2")
summary = f"{len(clusters)} clusters, {len(spares)} spare cells, {area:.0f} um2"
if nearest:
    worst = max(nearest.items(), key=lambda item: item[1][0])
    worst_manhattan = max(nearest.items(), key=lambda item: item[1][1])
    lines.append(f"registers {len(nearest)}, worst {worst[0]} {worst[1][0]:.1f} um from c{worst[1][2]}")
    lines.append(f"worst Manhattan distance, not checked: {worst_manhattan[0]} {worst_manhattan[1][1]:.1f} um "
                 f"from c{worst_manhattan[1][2]}")
    summary += f", worst register {worst[1][0]:.1f} um from its cluster (limit {REACH_UM:.0f} um)"
if arguments.tree:
    lines.append("clock leaf nets of registers by load count: "
                 + ", ".join(f"{loads} loads {count}" for loads, count in sorted(leaf_loads.items())))
    summary += f", {sum(leaf_loads.values())} clock leaf nets with at most {max(leaf_loads, default=0)} loads"
    lines += leaf_notes

# Spares used and left
if arguments.used:
    kinds = list(PLAN)
    used_types = collections.Counter(inst.getMaster().getName() for members in clusters.values()
                                     for kind, inst in members if kind in PLAN and inst.getName() in used)
    left = {}
    for cluster, members in sorted(clusters.items()):
        left[cluster] = collections.Counter(kind for kind, inst in members
                                            if kind in PLAN and inst.getName() not in used)
    taken = {cluster: sum(1 for kind, inst in members if kind in PLAN and inst.getName() in used)
             for cluster, members in clusters.items()}
    touched = sorted(cluster for cluster, count in taken.items() if count)
    total = sum(sum(counts.values()) for counts in left.values())
    lines += ["", f"spares used, from {arguments.used}"] + [f"{cell:<20} {count:>5}"
                                                         for cell, count in sorted(used_types.items())]
    lines += ["", "spares left in the clusters with used cells",
              f"{'cluster':<7} {'used':>4} {'left':>4}  " + " ".join(f"{kind:>6}" for kind in kinds)]
    for cluster in touched:
        lines.append(f"c{cluster:<6} {taken[cluster]:>4} "
                     f"{sum(left[cluster].values()):>4}  " + " ".join(f"{left[cluster][kind]:>6}" for kind in kinds))
    lines.append(f"spares left {total} in {len(clusters)} clusters, {len(clusters) - len(touched)} of them untouched")
    summary += f", spares used {sum(used_types.values())}"
    if used_types:
        summary += f" ({', '.join(f'{cell} {count}' for cell, count in sorted(used_types.items()))})"
    summary += ", spares left " + "".join(f"c{cluster} {sum(left[cluster].values())}, " for cluster in touched)
    summary += f"{total} in all"

for kind, details in sorted(findings.items()):
    lines += [f"FAIL {kind}: {detail}" for detail in details]
with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")

# Picture: spares in red over the placed cells, registers in blue, reach circles faint
if arguments.picture:
    die = block.getDieArea()
    scale = 2400 / (die.xMax() - die.xMin())
    height = (die.yMax() - die.yMin()) * scale

    def rectangle(box):
        return (f"rectangle {box.xMin() * scale:.1f},{height - box.yMax() * scale:.1f} "
                f"{box.xMax() * scale:.1f},{height - box.yMin() * scale:.1f}")

    drawing = [f"viewbox 0 0 {2400} {height:.0f}", "fill white", f"rectangle 0,0 2400,{height:.0f}", "fill '#c8c8c8'"]
    spare_names = {inst.getName() for inst in spares}
    register_names = {inst.getName() for inst in registers}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or inst.getName() in spare_names or inst.getName() in register_names:
            continue
        if master.isBlock():
            drawing += ["fill '#7f7f7f'", rectangle(inst.getBBox()), "fill '#c8c8c8'"]
        else:
            drawing.append(rectangle(inst.getBBox()))
    drawing.append("fill '#6f8fcf'")
    drawing += [rectangle(inst.getBBox()) for inst in registers]
    drawing += ["fill none", "stroke '#d04040'", "stroke-opacity 0.5", "stroke-width 1"]
    for cx, cy in centres.values():
        drawing.append(f"circle {cx * dbu * scale:.1f},{height - cy * dbu * scale:.1f} "
                       f"{(cx + REACH_UM) * dbu * scale:.1f},{height - cy * dbu * scale:.1f}")
    drawing += ["stroke none", "fill '#e00000'"]
    drawing += [rectangle(inst.getBBox()) for inst in spares]
    with open(arguments.picture, "w") as picture:
        picture.write("\n".join(drawing) + "\n")

for kind, details in sorted(findings.items()):
    for detail in details[:10]:
        print(f"FAIL {kind}: {detail}")
    if len(details) > 10:
        print(f"FAIL {kind}: {len(details) - 10} more in {arguments.report}")
for note in leaf_notes:
    print(note)
if findings:
    counts = ", ".join(f"{kind} {len(details)}" for kind, details in sorted(findings.items()))
    print(f"check_spares: FAIL, {counts}; {summary}")
    sys.exit(1)
print(f"check_spares: PASS, {summary}")
