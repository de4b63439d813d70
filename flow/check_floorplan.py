# Floorplan and scan targets of acq_engine, held against the databases that the flow wrote

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True, help="database before placement, with scan flops")
parser.add_argument("--placed", required=True, help="placed database")
arguments = parser.parse_args()

failures = []
notes = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return database.getChip().getBlock()


# Boxes are plain tuples (x1, y1, x2, y2) in database units
def bounds(item):
    box = item.getBBox() if hasattr(item, "getBBox") else item
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, box):
    return microns(block, box[2] - box[0]) * microns(block, box[3] - box[1])


# Utilization at the floorplan: cells with scan and macros over the core, 52% +- 1
floorplan = load(arguments.floorplan)
used = sum(area_um2(floorplan, bounds(inst)) for inst in floorplan.getInsts())
utilization = 100 * used / area_um2(floorplan, bounds(floorplan.getCoreArea()))
if abs(utilization - 52.0) <= 1.0:
    passed(f"utilization at the floorplan {utilization:.2f}%")
else:
    fail(f"utilization at the floorplan {utilization:.2f}%, target 52% +- 1")

block = load(arguments.placed)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
die_box = bounds(die)
core_box = bounds(core)

# Utilization of the placed database, filler cells aside
placed = [inst for inst in block.getInsts() if not inst.getMaster().getName().startswith("sg13g2_fill_")]
placed_utilization = 100 * sum(area_um2(block, bounds(inst)) for inst in placed) / area_um2(block, core_box)
print(f"     utilization of {arguments.placed} {placed_utilization:.2f}%, {len(placed)} cells and macros, filler cells aside")

# Outline: a rectangle 1.6:1 east-west
aspect = die.dx() / die.dy()
corners = {(point.x(), point.y()) for point in block.getDieAreaPolygon().getPoints()}
if len(corners) == 4 and abs(aspect - 1.6) <= 0.01:
    passed(f"outline {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, {aspect:.3f}:1")
else:
    fail(f"outline {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um is not a 1.6:1 rectangle")

# Macros by master and path
wide_master = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
code_master = "RM_IHPSG13_1P_512x32_c2_bm_bist"
macros = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    numbers = re.findall(r"\d+", inst.getName())
    if master == code_master:
        macros["CODE"] = inst
    elif master == wide_master and re.search(r"buffer", inst.getName(), re.IGNORECASE):
        macros[f"SB{numbers[-1]}"] = inst
    elif master == wide_master:
        macros[f"BANK{numbers[-1]}"] = inst
rows = {"SB0": "south", "SB1": "south", "SB2": "south", "BANK0": "south",
        "SB3": "north", "SB4": "north", "CODE": "north", "BANK1": "north"}
if set(macros) != set(rows):
    fail(f"macros found {sorted(macros)}, expected {sorted(rows)}")

# Macro rows: south row mirrored (MX) on the south core edge, north row unmirrored (R0)
# on the north core edge, both with their pins toward the band
grid = block.getTech().getManufacturingGrid()
site_width = 480
for key, row in rows.items():
    if key not in macros:
        continue
    inst = macros[key]
    box = bounds(inst)
    orient = inst.getOrient()
    problems = []
    if row == "south" and (orient != "MX" or box[1] != core_box[1]):
        problems.append(f"{orient} at y {microns(block, box[1]):.2f}, south row wants MX on the core edge")
    if row == "north" and (orient != "R0" or box[3] != core_box[3]):
        problems.append(f"{orient} reaching y {microns(block, box[3]):.2f}, north row wants R0 on the core edge")
    if box[0] < core_box[0] or box[1] < core_box[1] or box[2] > core_box[2] or box[3] > core_box[3]:
        problems.append("outside the core")
    if box[0] % grid or box[1] % grid or (box[0] - core_box[0]) % site_width:
        problems.append("off the site or manufacturing grid")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        problems.append(f"placement status {inst.getPlacementStatus()}")
    for other_key, other in macros.items():
        if other_key != key and overlap(box, bounds(other)):
            problems.append(f"overlaps {other_key}")
    if problems:
        fail(f"macro {key} ({inst.getName()}): {', '.join(problems)}")
    else:
        passed(f"macro {key} in the {row} row, {orient}")

# Keep-outs: every macro has a halo of at least 10 um on its pin edge, and no cell lies in it
keepouts = []
for key, inst in macros.items():
    halo = inst.getHalo()
    if halo is None or microns(block, halo.yMin()) < 10.0:
        fail(f"macro {key} has no 10 um halo on its pin edge")
        continue
    box = bounds(inst)
    keepout = inst.getTransformedHalo()
    keepouts.append((key, (box[0] - keepout.xMin(), box[1] - keepout.yMin(), box[2] + keepout.xMax(), box[3] + keepout.yMax())))
intruders = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = bounds(inst)
    for key, keepout in keepouts:
        if overlap(keepout, box):
            intruders.append(f"{inst.getName()} in {key}")
if intruders:
    fail(f"{len(intruders)} cells inside macro keep-outs, first {intruders[:3]}")
elif keepouts:
    passed(f"no cell inside the {len(keepouts)} macro keep-outs")

# Pins: side by interface
south_row_top = max((macros[key].getBBox().yMax() for key in rows if rows[key] == "south" and key in macros), default=core.yMin())
north_row_bottom = min((macros[key].getBBox().yMin() for key in rows if rows[key] == "north" and key in macros), default=core.yMax())
band_middle = (south_row_top + north_row_bottom) // 2
north_macros = sorted((macros[key] for key in rows if rows[key] == "north" and key in macros), key=lambda inst: inst.getBBox().xMin())
channel = max(((north_macros[index].getBBox().xMax(), north_macros[index + 1].getBBox().xMin())
               for index in range(len(north_macros) - 1)), key=lambda pair: pair[1] - pair[0], default=(die.xMin(), die.xMax()))


def side(box):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    return "inside"


def rule(name):
    # Side and span that each port must keep
    if re.match(r"(clk_core|rst_core_n)$", name):
        return "west", lambda box: south_row_top <= box.yMin() <= south_row_top + 50 * dbu, "just above SB0"
    if re.match(r"(scan_|test_mode)", name):
        return "west", lambda box: box.yMax() <= band_middle, "south end"
    if re.match(r"(rf_|clk_sample|rst_sample_n)", name):
        return "west", lambda box: south_row_top <= box.yMin() and box.yMax() <= north_row_bottom, "band"
    if re.match(r"(ahb_|irq$|clk_ahb|rst_ahb_n)", name):
        return "north", lambda box: channel[0] <= box.xMin() and box.xMax() <= channel[1], "over the AHB channel"
    if re.match(r"res_", name):
        return "east", lambda box: south_row_top <= box.yMin() and box.yMax() <= north_row_bottom, "band"
    return None, None, None


misplaced = []
signal_pins = 0
for bterm in block.getBTerms():
    name = bterm.getName()
    supply = bterm.getSigType() in ("POWER", "GROUND")
    pins = bterm.getBPins()
    if not pins:
        misplaced.append(f"{name} has no pin")
        continue
    for pin in pins:
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            if supply and layer != "TopMetal1":
                misplaced.append(f"{name} on {layer}, supply pins belong on TopMetal1")
            if not supply and layer not in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
                misplaced.append(f"{name} on {layer}, signals stay on Metal1 to Metal5")
            if supply:
                continue
            signal_pins += 1
            wanted, span, where = rule(name)
            if wanted is None:
                misplaced.append(f"{name} has no side in the plan")
            elif side(box) != wanted or not span(box):
                misplaced.append(f"{name} on the {side(box)} edge at ({microns(block, box.xMin()):.2f}, "
                                 f"{microns(block, box.yMin()):.2f}), wanted {wanted}, {where}")
if misplaced:
    fail(f"{len(misplaced)} pins off plan: {'; '.join(misplaced[:5])}")
else:
    passed(f"{signal_pins} signal pins on their sides, supply pins on TopMetal1")

# Supplies: every power pin on VDD and every ground pin on VSS
off_net = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None or net.getName() != ("VDD" if kind == "POWER" else "VSS"):
            off_net.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
if off_net:
    fail(f"{len(off_net)} supply pins off their nets, first {off_net[:3]}")
else:
    passed("every supply pin on VDD or VSS")

# Routing layers: signals on Metal1 to Metal5, nothing on TopMetal2
top_signal = block.getMaxRoutingLayer()
tech = block.getTech()
metal5 = tech.findLayer("Metal5").getRoutingLevel()
if top_signal and top_signal > metal5:
    fail(f"the flow routes signals up to level {top_signal}, above Metal5")
else:
    passed(f"flow routing layers end at {'Metal5' if top_signal == metal5 else f'level {top_signal}'}")
signal_layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
high_wires = 0
for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            high_wires += sum(1 for box in swire.getWires() if box.getTechLayer() and box.getTechLayer().getName() == "TopMetal2")
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            if decoder.getLayer().getName() not in signal_layers:
                high_wires += 1
        opcode = decoder.next()
if high_wires:
    fail(f"{high_wires} wires above Metal5 where TopMetal2 belongs to the chip or signals must not go")
else:
    passed("no wire on TopMetal2 and no signal wire above Metal5")

# Scan: every flop a scan flop, and every chain whole once the chains exist
plain = [inst.getName() for inst in block.getInsts() if re.match(r"sg13g2_df", inst.getMaster().getName())]
scan = [inst for inst in block.getInsts() if re.match(r"sg13g2_sdf", inst.getMaster().getName())]
if plain or not scan:
    fail(f"{len(plain)} flops without scan, {len(scan)} scan flops")
else:
    passed(f"{len(scan)} scan flops, none without scan")

# A chain runs from scan_in[i] through SCD and Q of each flop to scan_out[i]. Buffers and
# delay cells may stand between two flops, and a buffer on the way may also feed
# functional loads, as repair puts them on a busy flop output. The last flop reaches its
# port through an AND gate whose other input is test_mode, through buffers.
def is_output_gate(inst, pin):
    if not inst.getMaster().getName().startswith("sg13g2_and2") or pin != "A":
        return False
    net = inst.findITerm("B").getNet()
    for _ in range(8):
        if net is None:
            return False
        if any(bterm.getName() == "test_mode" for bterm in net.getBTerms()):
            return True
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith("sg13g2_buf"):
            return False
        net = drivers[0].findITerm("A").getNet()
    return False


def reachable(net):
    flops, ports, pending, seen = [], [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.extend(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                flops.append(inst)
            elif re.match(r"sg13g2_(buf|dly)", inst.getMaster().getName()) \
                    or is_output_gate(inst, iterm.getMTerm().getName()):
                pending.append(inst.findITerm("X").getNet())
    return flops, ports


stitched = 0
for index in range(10):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        fail(f"scan_in[{index}] or scan_out[{index}] is missing")
        continue
    net = scan_in.getNet()
    if net is None or not any(iterm.isInputSignal() for iterm in net.getITerms()):
        continue
    stitched += 1
    length = 0
    seen = set()
    while True:
        flops, ports = reachable(net)
        if not flops and f"scan_out[{index}]" in ports:
            print(f"     chain {index}: {length} flops")
            break
        if len(flops) != 1 or flops[0].getName() in seen:
            fail(f"chain {index} breaks after {length} flops, at net {net.getName()}")
            break
        seen.add(flops[0].getName())
        length += 1
        net = flops[0].findITerm("Q").getNet()
        if net is None:
            fail(f"chain {index} ends at {flops[0].getName()} without reaching scan_out[{index}]")
            break
if stitched == 0:
    notes.append("scan chains are not stitched yet, so chains were not traced")
    print("note scan chains are not stitched yet, so chains were not traced")
elif stitched < 10:
    fail(f"only {stitched} of 10 scan chains are stitched")

if failures:
    print(f"check_floorplan: FAIL, {len(failures)} findings")
    sys.exit(1)
print("check_floorplan: PASS" + (f" ({'; '.join(notes)})" if notes else ""))
