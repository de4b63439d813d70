# Release 2.1's metal-only ECO on release 2.0's final database (ECO_INPUT to ECO_OUTPUT)
#
# The spares and pins of eco/spares_2_1.tsv and eco/rewires_2_1.tsv are connected as the
# tables say, and only the nets whose pins changed are routed again, on Metal1 to Metal3,
# with every other net held as routed. No cell is added, moved or resized, and fill stays.
import collections
import os
import sys

sys.path.insert(0, "flow")

import held_wires
from openroad_tcl import strict_tcl

import odb
from openroad import Design, Tech

source = os.environ["ECO_INPUT"]
target = os.environ["ECO_OUTPUT"]
spare_table = os.environ.get("ECO_SPARES", "eco/spares_2_1.tsv")
rewire_table = os.environ.get("ECO_REWIRES", "eco/rewires_2_1.tsv")
LOWER = ("Metal1", "Metal2", "Metal3")
LOWER_CUTS = ("Cont", "Via1", "Via2")

tech = Tech()
design = Design(tech)
tcl = strict_tcl(design)
tcl(f"set stage_input {source}; source flow/route_load.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
build = os.environ["FLOW_BUILD"]
reports = f"{build}/reports"
stem = os.path.splitext(target)[0]


def find_net(name):
    return block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))


def read_table(path, columns):
    rows = []
    header = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if header != columns:
                    raise SystemExit(f"spare_eco: {path}:{number} header {header}, expected {columns}")
                continue
            if len(fields) != len(columns):
                raise SystemExit(f"spare_eco: {path}:{number} has {len(fields)} columns, {len(columns)} expected")
            row = dict(zip(columns, fields))
            row["pins"] = [pair.split("=", 1) for pair in row["pins"].split()]
            if any(len(pair) != 2 for pair in row["pins"]):
                raise SystemExit(f"spare_eco: {path}:{number} has a pin without a net")
            rows.append(row)
    if header is None or not rows:
        raise SystemExit(f"spare_eco: no rows in {path}")
    return rows


def upper_shapes(net):
    return [shape for shape in held_wires.shapes(net)
            if (shape[0] is None and shape[1].getName() not in LOWER)
            or (shape[0] is not None and any(box.getTechLayer().getName() not in LOWER + LOWER_CUTS
                                             for box in shape[0].getBoxes()))]


spares = read_table(spare_table, ["function", "instance", "cell", "cluster", "pins"])
rewires = read_table(rewire_table, ["function", "instance", "cell", "pins"])



# Rows as (instance, pin, net name), each checked against the database
moves = []
used = []
for row in spares + rewires:
    inst = block.findInst(row["instance"])
    if inst is None or inst.getMaster().getName() != row["cell"]:
        raise SystemExit(f"spare_eco: {row['instance']} is not a {row['cell']} in {source}")
    if "cluster" in row and not row["instance"].startswith(f"spare_{row['cluster']}_"):
        raise SystemExit(f"spare_eco: {row['instance']} is not in cluster {row['cluster']}")
    for pin, name in row["pins"]:
        iterm = inst.findITerm(pin)
        if iterm is None:
            raise SystemExit(f"spare_eco: {row['cell']} has no pin {pin}")
        if find_net(name) is None and not name.startswith("eco_"):
            raise SystemExit(f"spare_eco: net {name} is not in {source}")
        moves.append((iterm, name))
    used.append(inst)

# Nets whose wire above Metal3 the ECO gives up. Write-data bit 3 runs on Metal4 in
# release 2.0 in all its forms (access_wdata[3], its inverter and its buffer), and the
# router can only route a net whole, so the net that gains IRQ_ENABLE[3] and IRQ_TEST's
# loads loses its Metal4 jog and is routed again on Metal2 and Metal3. A tap that left the
# old wire in place and reached the net through one of its load pins was tried and left
# router shorts at that pin (doc/specification.rst, ECO of release 2.1).
UPPER_GIVEN_UP = {"access_wdata[3]"}

# The incremental global router keeps the layer range it starts with
tcl("set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3")
tcl("global_route -start_incremental")

# Connections
created = []
changed = set()
for inst in used:
    inst.setDoNotTouch(False)
for iterm, name in moves:
    net = find_net(name)
    if net is None:
        net = odb.dbNet_create(block, name)
        net.setSigType("SIGNAL")
        created.append(net)
    old = iterm.getNet()
    if old is not None:
        if old.getName() == net.getName():
            raise SystemExit(f"spare_eco: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} is on {name} already")
        changed.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    changed.add(net.getName())
print(f"spare_eco: {len(spares)} spares and {len(rewires)} cells of release 2.0 connected, {len(created)} new nets")

rerouted = {}
for name in sorted(changed):
    net = block.findNet(name)
    if net.getWire() is not None:
        if upper_shapes(net) and name.replace("\\", "") not in UPPER_GIVEN_UP:
            raise SystemExit(f"spare_eco: {name} has wire above Metal3")
        odb.dbWire_destroy(net.getWire())
    rerouted[name] = net

# Nets of release 2.0 whose lower wires cross a used spare, whose pins were free,
# are routed again too, or the new pins may have no access. Such a net must lie wholly on
# Metal1 to Metal3.
areas = []
for inst in used:
    if not inst.getName().startswith("spare_"):
        continue
    box = inst.getBBox()
    areas.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
crossing = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in rerouted or net.getWire() is None:
        continue
    for via, layer, box, point in held_wires.shapes(net):
        if via is None and layer.getName() not in ("Metal1", "Metal2"):
            continue
        x1, y1, x2, y2 = box
        if any(x1 < ax2 and x2 > ax1 and y1 < ay2 and y2 > ay1 for ax1, ay1, ax2, ay2 in areas):
            crossing.append(net)
            break
for net in crossing:
    if upper_shapes(net) or net.getSigType() == "CLOCK" or net.getNonDefaultRule() is not None:
        print(f"spare_eco: {net.getName()} crosses a used spare and stays, since it is a clock or reaches above Metal3")
        continue
    odb.dbWire_destroy(net.getWire())
    rerouted[net.getName()] = net
print(f"spare_eco: {len(crossing)} nets cross a used spare")

names = sorted(rerouted)
print(f"spare_eco: {len(names)} nets routed on Metal1 to Metal3: {' '.join(names)}")
tcl("global_route -end_incremental")

# The incremental router can still leave a guide above Metal3 where a net's old route ran
# through a crowded spot. Such a guide is laid on Metal2 and Metal3 instead.
tech_db = block.getDataBase().getTech()
lowered = set()
for name in names:
    net = find_net(name)
    for guide in list(net.getGuides()):
        if guide.getLayer().getName() in LOWER:
            continue
        box = guide.getBox()
        corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        congested = guide.isCongested()
        odb.dbGuide_destroy(guide)
        for layer_name in ("Metal2", "Metal3"):
            layer = tech_db.findLayer(layer_name)
            odb.dbGuide_create(net, layer, layer, odb.Rect(*corners), congested)
        lowered.add(name)
print(f"spare_eco: guides above Metal3 laid on Metal2 and Metal3 for {sorted(lowered)}")

# Every other net held as routed
patches = held_wires.def_patches(f"{build}/{os.path.splitext(source)[0]}.def")
held_guides = f"{build}/{stem}_held_guides.txt"
held = held_wires.hold((net for net in block.getNets() if net.getName() not in rerouted), held_guides, patches)
print(f"spare_eco: {held} nets held")
drc_report = f"{reports}/spare_eco_drc.rpt"
tcl(f"detailed_route -output_drc {drc_report} -droute_end_iter 64 -verbose 1")
held_wires.release(block, held_guides)
held_wires.check_routed(block, drc_report)

# Nothing routed here above Metal3
high = [name for name in names if find_net(name) is not None and upper_shapes(find_net(name))]
if high:
    raise SystemExit(f"spare_eco: wire above Metal3 on {high}")
for inst in used:
    if not inst.getMaster().isSequential():
        inst.setDoNotTouch(True)

tcl("check_placement -verbose")
violations = int(tcl(f"check_antennas -report_file {reports}/spare_eco_antennas.rpt"))
if violations:
    raise SystemExit(f"spare_eco: check_antennas finds {violations} nets")
with open(f"{reports}/spare_eco_nets.txt", "w") as listing:
    listing.write("# nets routed again by the spare ECO, written by eco/spare_eco.py\n")
    for name in names:
        net = find_net(name)
        listing.write(f"{name}\t{'new' if name.startswith('eco_') else 'rerouted'}\n")
tcl(f"write_db {build}/{stem}.odb")
tcl(f"write_def {build}/{stem}.def")
print(f"spare_eco: {len(used)} cells changed, {len(names)} nets routed; wrote {stem}.odb")
