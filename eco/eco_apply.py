# Functional ECO on release 1.1's final database, from the patched RTL's synthesis
#
# The registers whose inputs read a new register, and the new registers themselves, take
# their input cones from the patched synthesis; the rest of release 1.1 stays where it is.

import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, "flow")

import held_wires
from openroad_tcl import strict_tcl
import odb
from openroad import Design, Tech

build = os.environ["FLOW_BUILD"]
source = os.environ["ECO_INPUT"]
target = os.environ["ECO_OUTPUT"]
netlist_file = os.environ["ECO_NETLIST"]
registers_file = os.environ.get("ECO_REGISTERS", "eco/registers.tsv")
reports = f"{build}/reports"
stem = os.path.splitext(target)[0]
os.makedirs(reports, exist_ok=True)

tech = Tech()
design = Design(tech)
tcl = strict_tcl(design)
tcl(f"set stage_input {source}; source flow/route_load.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
db = block.getDataBase()
top = block.getName()


def fail(message):
    print(f"eco_apply: FAIL {message}")
    sys.exit(1)


SEQUENTIAL = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_IHPSG13_")
DIODE = re.compile(r"^sg13g2_antenna")
FILL = re.compile(r"^sg13g2_(fill|decap)")


def boundary(cell_type):
    return bool(SEQUENTIAL.match(cell_type) or CLOCK_GATE.match(cell_type) or MACRO.match(cell_type))


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def pin_name(pin, index, width):
    return pin if width == 1 else f"{pin}[{index}]"


# Patched netlist
module = json.load(open(netlist_file))["modules"][top]
cells = module["cells"]
driver = {}
for name, port in module["ports"].items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            driver[bit] = ("port", name, pin_name(name, index, len(port["bits"])))
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                fail(f"constant {bit} on {name}/{pin}, the netlist must have tie cells")
            if cell["port_directions"][pin] == "output":
                driver[bit] = ("cell", name, pin_name(pin, index, len(bits)))

before = {inst.getName() for inst in block.getInsts()}

# Fill gives way, and the global router follows every change from here
tcl("remove_fillers")
tcl("global_route -start_incremental")


def db_inst(name):
    return block.findInst(db_name(name))


# New registers, and those whose inputs read one
registers = [name for name, cell in cells.items() if boundary(cell["type"])]
new_registers = [name for name in registers if db_inst(name) is None]
new_outputs = {bit for name in new_registers
               for pin, bits in cells[name]["connections"].items()
               if cells[name]["port_directions"][pin] == "output" for bit in bits}
reads_new = {}


def input_bits(name):
    cell = cells[name]
    return [bit for pin, bits in cell["connections"].items()
            if cell["port_directions"][pin] == "input" for bit in bits]


# Whether a net bit's combinational fan-in cone holds a new register's output, in post-order
def reaches_new(start):
    stack = [(start, False)]
    while stack:
        bit, expanded = stack.pop()
        if bit in reads_new:
            continue
        kind, name, _ = driver.get(bit, ("none", None, None))
        if bit in new_outputs:
            reads_new[bit] = True
        elif kind != "cell" or boundary(cells[name]["type"]):
            reads_new[bit] = False
        elif expanded:
            reads_new[bit] = any(reads_new[other] for other in input_bits(name))
        else:
            stack.append((bit, True))
            stack.extend((other, False) for other in input_bits(name) if other not in reads_new)
    return reads_new[start]


changed = set(new_registers)
for name in registers:
    cell = cells[name]
    for pin, bits in cell["connections"].items():
        if cell["port_directions"][pin] == "input" and pin not in ("CLK", "RESET_B", "SET_B"):
            if any(reaches_new(bit) for bit in bits):
                changed.add(name)
print(f"eco_apply: {len(new_registers)} new registers, {len(changed)} registers with new input cones")
for name in sorted(changed):
    print(f"eco_apply: register {name}{' (new)' if name in new_registers else ''}")

# The patch's registers as listed beside it
listed = set()
with open(registers_file) as listing:
    for line in listing:
        if line.strip() and not line.startswith("#"):
            listed.add(line.split("\t")[0].strip())
if listed != changed:
    fail(f"registers found {sorted(changed)} differ from {registers_file} {sorted(listed)}")
for name in new_registers:
    if not SEQUENTIAL.match(cells[name]["type"]):
        fail(f"new register {name} is a {cells[name]['type']}, only flops are handled")

# Input cones of the changed registers, up to registers, macros and ports
cone = set()
pending = [bit for name in changed for bit in cells[name]["connections"]["D"]]
while pending:
    bit = pending.pop()
    kind, name, _ = driver.get(bit, ("none", None, None))
    if kind == "none":
        fail(f"net bit {bit} has no driver")
    if kind != "cell" or boundary(cells[name]["type"]) or name in cone:
        continue
    cone.add(name)
    cell = cells[name]
    for pin, bits in cell["connections"].items():
        if cell["port_directions"][pin] == "input":
            pending.extend(bits)
print(f"eco_apply: {len(cone)} cells in the input cones")

# New instances
created = {}
for name in sorted(cone):
    master = db.findMaster(cells[name]["type"])
    if master is None:
        fail(f"no master {cells[name]['type']}")
    created[name] = odb.dbInst_create(block, master, f"eco_{name}")
for name in new_registers:
    scan_type = "sg13g2_s" + cells[name]["type"][len("sg13g2_"):]
    master = db.findMaster(scan_type)
    if master is None:
        fail(f"no scan twin {scan_type} for {name}")
    created[name] = odb.dbInst_create(block, master, db_name(name))

# Nets driven inside the ECO, and the database's nets for the cones' leaves
new_nets = {}


def bit_net(bit):
    kind, name, pin = driver[bit]
    if kind == "cell" and name in created:
        if bit not in new_nets:
            new_nets[bit] = odb.dbNet_create(block, f"eco_net_{bit}")
            created[name].findITerm(pin).connect(new_nets[bit])
        return new_nets[bit]
    if kind == "port":
        net = block.findBTerm(db_name(pin)).getNet()
    else:
        inst = db_inst(name)
        if inst is None:
            fail(f"leaf {name} is not in the database")
        net = inst.findITerm(pin).getNet()
    if net is None:
        fail(f"leaf {name}/{pin} drives no net in the database")
    return net


touched = set()
for name in sorted(cone):
    cell = cells[name]
    for pin, bits in cell["connections"].items():
        for index, bit in enumerate(bits):
            net = bit_net(bit)
            created[name].findITerm(pin_name(pin, index, len(bits))).connect(net)
            touched.add(net.getName())

# Changed registers take their new D; what fed the old one is swept
dead_candidates = []
for name in sorted(changed):
    inst = created.get(name) or db_inst(name)
    net = bit_net(cells[name]["connections"]["D"][0])
    iterm = inst.findITerm("D")
    old = iterm.getNet()
    if old is not None:
        iterm.disconnect()
        dead_candidates.append(old)
    iterm.connect(net)
    touched.add(net.getName())
for name in new_registers:
    net = bit_net(cells[name]["connections"]["Q"][0])
    touched.add(net.getName())

removed = []
destroyed = set()
while dead_candidates:
    net = dead_candidates.pop()
    if net.getName() in destroyed:
        continue
    loads = [iterm for iterm in net.getITerms()
             if iterm.isInputSignal() and not DIODE.match(iterm.getInst().getMaster().getName())]
    if loads or net.getBTerms():
        touched.add(net.getName())
        continue
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if DIODE.match(master):
            removed.append((inst.getName(), master, "antenna diode on a swept net"))
            odb.dbInst_destroy(inst)
            continue
        if not iterm.isOutputSignal() or boundary(master):
            fail(f"net {net.getName()} is left without loads but is driven by {inst.getName()} ({master})")
        inputs = [term.getNet() for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
        removed.append((inst.getName(), master, "input cone of a changed register"))
        odb.dbInst_destroy(inst)
        dead_candidates.extend(inputs)
    touched.discard(net.getName())
    destroyed.add(net.getName())
    odb.dbNet_destroy(net)
print(f"eco_apply: {len(removed)} cells swept")

# Placement near what each new cell connects to: the drivers of its inputs and the loads
# of its outputs
position = {}


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


new_insts = list(created.values())
new_names = {inst.getName() for inst in new_insts}
fixed_points = {}
for inst in new_insts:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        for other in net.getITerms():
            name = other.getInst().getName()
            if name in new_names or not other.getInst().isPlaced():
                continue
            if iterm.isInputSignal() != other.isOutputSignal():
                continue
            if name not in new_names:
                fixed_points.setdefault(inst.getName(), []).append(center(other.getInst()))
anchor_all = [p for points in fixed_points.values() for p in points]
if not anchor_all:
    fail("the new cells connect to nothing placed")
mean_all = (sum(p[0] for p in anchor_all) / len(anchor_all), sum(p[1] for p in anchor_all) / len(anchor_all))
for inst in new_insts:
    points = fixed_points.get(inst.getName())
    position[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
        if points else mean_all
for _ in range(20):
    for inst in new_insts:
        points = list(fixed_points.get(inst.getName(), []))
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial():
                continue
            points += [position[other.getInst().getName()] for other in net.getITerms()
                       if other.getInst().getName() in new_names and other.getInst().getName() != inst.getName()]
        if points:
            position[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

# Clock, reset and scan enable from the nearest register of the same clock and reset on a
# leaf clock net; a trunk keeps its wires, so it takes no new sink
trunk_rule = "trunk"


def is_trunk(net):
    rule = net.getNonDefaultRule()
    return rule is not None and rule.getName() == trunk_rule


for name in new_registers:
    inst = created[name]
    x, y = position[inst.getName()]
    cell = cells[name]
    siblings = []
    for other, other_cell in cells.items():
        if other in created or not SEQUENTIAL.match(other_cell["type"]):
            continue
        if all(other_cell["connections"].get(pin) == cell["connections"].get(pin) for pin in ("CLK", "RESET_B", "SET_B")):
            found = db_inst(other)
            if found is not None and not is_trunk(found.findITerm("CLK").getNet()):
                ox, oy = center(found)
                siblings.append((abs(ox - x) + abs(oy - y), found.getName(), found))
    if not siblings:
        fail(f"no register of the same clock and reset for {name}")
    sibling = min(siblings)[2]
    for pin in ("CLK", "RESET_B", "SET_B", "SCE"):
        if inst.findITerm(pin) is None:
            continue
        net = sibling.findITerm(pin).getNet()
        inst.findITerm(pin).connect(net)
        touched.add(net.getName())
    print(f"eco_apply: {name} clock, reset and scan enable as {sibling.getName()}, "
          f"clock net {sibling.findITerm('CLK').getNet().getName()}")

# New cells off the held clock wires
# Clock wires keep their routes, so a new cell under a clock net's wire or via below Metal4
# would leave the router a short it cannot remove. On the first try 41 leaf clock nets and
# 3 trunks crossed new cells and detailed routing stopped at 36 Metal2 shorts. Each such
# crossing becomes a placement blockage, 0.5 um wider on each side, and the new cells are
# legalized again until none is left. The blockages then go, since check_placement and the
# fill would read them.
def avoid_clock_wires(cells):
    margin = int(0.5 * dbu)
    shapes = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in touched:
            continue
        if net.getNonDefaultRule() is None and net.getSigType() != "CLOCK":
            continue
        for via, layer, box, point in held_wires.shapes(net):
            if layer is None or layer.getName() in ("Metal1", "Metal2", "Metal3"):
                shapes.append(box)
    blockages = []
    for round in range(8):
        conflicts = []
        for inst in cells:
            box = inst.getBBox()
            conflicts += [(x1, y1, x2, y2) for x1, y1, x2, y2 in shapes
                          if x1 < box.xMax() + margin and x2 > box.xMin() - margin and y1 < box.yMax() and y2 > box.yMin()]
        print(f"eco_apply: round {round}, {len(conflicts)} clock wire crossings of new cells")
        if not conflicts:
            for blockage in blockages:
                odb.dbBlockage_destroy(blockage)
            return
        for x1, y1, x2, y2 in conflicts:
            blockages.append(odb.dbBlockage_create(block, x1 - margin, y1, x2 + margin, y2))
        tcl("detailed_placement")
    fail("new cells still cross clock wires after 8 rounds")


# Legal sites for the new cells, with every cell of release 1.1 locked
for inst in new_insts:
    x, y = position[inst.getName()]
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")
locked = []
for inst in block.getInsts():
    if inst.getName() not in new_names and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")
avoid_clock_wires(new_insts)
tcl("check_placement -verbose")
moved = [(inst.getName(), (inst.getLocation()[0] - position[inst.getName()][0]) / dbu,
          (inst.getLocation()[1] - position[inst.getName()][1]) / dbu) for inst in new_insts]
print(f"eco_apply: new cells legalized within {max(abs(dx) + abs(dy) for _, dx, dy in moved):.1f} um of their targets")


# Scan links: each new flop goes into the chain link of its clock that passes nearest
def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)")


def link_source(net):
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if is_scan_flop(inst):
            return inst
        if not PASS_THROUGH.match(inst.getMaster().getName()):
            return None
        net = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()][0]
    return None


def segment_distance(point, start, end):
    px, py = point
    ax, ay = start
    bx, by = end
    length = (bx - ax) ** 2 + (by - ay) ** 2
    t = 0.0 if length == 0 else max(0.0, min(1.0, ((px - ax) * (bx - ax) + (py - ay) * (by - ay)) / length))
    return math.hypot(px - (ax + t * (bx - ax)), py - (ay + t * (by - ay)))


stitched = []
for name in new_registers:
    inst = created[name]
    clock_bit = cells[name]["connections"]["CLK"]
    point = center(inst)
    best = None
    for sink in block.getInsts():
        if not is_scan_flop(sink) or sink.getName() in new_names:
            continue
        sink_cell = cells.get(sink.getName().replace("\\[", "[").replace("\\]", "]"))
        if sink_cell is None or sink_cell["connections"].get("CLK") != clock_bit:
            continue
        net = sink.findITerm("SCD").getNet()
        start = link_source(net) if net is not None else None
        if start is None or start.getName() in new_names:
            continue
        start_cell = cells.get(start.getName().replace("\\[", "[").replace("\\]", "]"))
        if start_cell is None or start_cell["connections"].get("CLK") != clock_bit:
            continue
        distance = segment_distance(point, center(start), center(sink))
        if best is None or distance < best[0]:
            best = (distance, start, sink, net)
    if best is None:
        fail(f"no chain link of {name}'s clock")
    distance, start, sink, net = best
    inst.findITerm("SCD").connect(net)
    output = inst.findITerm("Q").getNet()
    sink.findITerm("SCD").disconnect()
    sink.findITerm("SCD").connect(output)
    touched.update({net.getName(), output.getName()})
    stitched.append((name, start.getName(), sink.getName(), distance / dbu))
    print(f"eco_apply: {name} stitched between {start.getName()} and {sink.getName()}, {distance / dbu:.1f} um off the link")

# Chain listing for the scan shift, release 1.1's with the new flops in their links
chains_in = os.environ.get("ECO_CHAINS", f"{build}/base_scan_chains.txt")
with open(chains_in) as listing:
    chain_lines = listing.read().splitlines()
for name, start, sink, _ in stitched:
    flops = [line.strip() for line in chain_lines]
    if start not in flops or flops.index(start) + 1 >= len(flops) or flops[flops.index(start) + 1] != sink:
        fail(f"link {start} to {sink} is not in {chains_in}")
    chain_lines.insert(flops.index(start) + 1, f"  {db_name(name)}")
header = 0
for index, line in enumerate(chain_lines):
    if line.startswith("chain "):
        header = index
        continue
    if index > header and (index + 1 == len(chain_lines) or chain_lines[index + 1].startswith("chain ")):
        words = chain_lines[header].split()
        words[3] = str(index - header)
        chain_lines[header] = " ".join(words)
chain_lines[0] = f"# Scan chains of {top}, written by eco/eco_apply.py from {chains_in}: chain, clock, length, then one flop a line from scan_in"
with open(f"{reports}/scan_chains.txt", "w") as listing:
    listing.write("\n".join(chain_lines) + "\n")

# Slew and capacitance repaired on what changed, with every other cell and net kept
# Hold is repaired after routing, from extracted parasitics, by the flow's hold ECO.
for inst in block.getInsts():
    if inst.getName() in before:
        inst.setDoNotTouch(True)
for net in block.getNets():
    if net.getName() not in touched and not net.isSpecial():
        net.setDoNotTouch(True)
tcl("estimate_parasitics -placement")
tcl("repair_design")
for inst in block.getInsts():
    inst.setDoNotTouch(False)
for net in block.getNets():
    net.setDoNotTouch(False)
added = [inst for inst in block.getInsts() if inst.getName() not in before]
added_names = {inst.getName() for inst in added}
tcl("detailed_placement")
avoid_clock_wires(added)
tcl("check_placement -verbose")
for inst in added:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and not iterm.getNet().isSpecial():
            touched.add(iterm.getNet().getName())

# Nets to route: the new and touched ones, and signal nets whose lower wires cross a new cell
areas = []
for inst in added:
    box = inst.getBBox()
    areas.append((box.xMin() - dbu, box.yMin() - dbu, box.xMax() + dbu, box.yMax() + dbu))
lower = {"Metal1", "Metal2", "Metal3"}
rerouted = {name: block.findNet(name) for name in touched if block.findNet(name) is not None}
for net in block.getNets():
    if net.isSpecial() or net.getName() in rerouted or net.getWire() is None:
        continue
    if net.getSigType() == "CLOCK" or net.getNonDefaultRule() is not None:
        continue
    for via, layer, box, point in held_wires.shapes(net):
        if via is None and layer.getName() not in lower:
            continue
        x1, y1, x2, y2 = box
        if any(x1 < ax2 and x2 > ax1 and y1 < ay2 and y2 > ay1 for ax1, ay1, ax2, ay2 in areas):
            rerouted[net.getName()] = net
            break
trunks = sorted(name for name, net in rerouted.items() if is_trunk(net))
if trunks:
    fail(f"trunk nets would be routed again: {trunks[:5]}")
clock_leaves = sorted(name for name, net in rerouted.items() if net.getSigType() == "CLOCK")
print(f"eco_apply: {len(added)} cells added, {len(removed)} removed, {len(rerouted)} nets to route, "
      f"{len(clock_leaves)} of them leaf clock nets {clock_leaves[:5]}")
for net in rerouted.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
tcl("global_route -end_incremental")

# Every other routed net held as it is
patches = held_wires.def_patches(f"{build}/{os.path.splitext(source)[0]}.def")
held_guides = f"{build}/{stem}_held_guides.txt"
held = held_wires.hold((net for net in block.getNets() if net.getName() not in rerouted), held_guides, patches)
print(f"eco_apply: {held} nets held")
drc_report = f"{reports}/eco_apply_drc.rpt"
drc = f"-output_drc {drc_report} -droute_end_iter 64 -verbose 1"
tcl(f"detailed_route {drc}")

# Antenna rounds on the nets routed here
rounds = 0
while True:
    held_wires.release(block, held_guides)
    held_wires.check_routed(block, drc_report)
    if not int(tcl("check_antennas")) or rounds == 3:
        break
    tcl("repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20")
    tcl("global_connect")
    held_wires.hold((net for net in block.getNets()
                     if net.getName() not in rerouted and not any(
                         iterm.getInst().getName() not in before for iterm in net.getITerms())), held_guides, patches)
    tcl(f"detailed_route {drc}")
    rounds += 1
print(f"eco_apply: {rounds} antenna rounds")

for inst in locked:
    if block.findInst(inst.getName()) is not None:
        inst.setPlacementStatus("PLACED")
tcl("filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}")
tcl("global_connect")
tcl("check_placement -verbose")
tcl(f"check_antennas -report_file {reports}/eco_apply_antennas.rpt")

# What the ECO added, removed, stitched and routed
with open(f"{reports}/eco_apply.txt", "w") as report:
    report.write(f"# ECO on {source}, written by eco/eco_apply.py\n")
    report.write(f"registers with new input cones {len(changed)}, new {len(new_registers)}\n")
    for name in sorted(changed):
        report.write(f"register {name}{' new' if name in new_registers else ''}\n")
    report.write(f"cells added {len([inst for inst in block.getInsts() if inst.getName() not in before and not FILL.match(inst.getMaster().getName())])}\n")
    for inst in sorted(added, key=lambda inst: inst.getName()):
        report.write(f"added {inst.getName()} {inst.getMaster().getName()}\n")
    report.write(f"cells removed {len(removed)}\n")
    for name, master, reason in removed:
        report.write(f"removed {name} {master} {reason}\n")
    for name, start, sink, distance in stitched:
        report.write(f"stitched {name} between {start} and {sink}, {distance:.1f} um off the link\n")
    report.write(f"nets routed {len(rerouted)}, leaf clock nets {len(clock_leaves)}\n")
    for name in sorted(rerouted):
        report.write(f"routed {name}\n")

tcl(f"write_db {build}/{stem}.odb")
tcl(f"write_def {build}/{stem}.def")
