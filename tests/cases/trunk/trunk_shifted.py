"""Faulty copy of a routed database: one clock trunk run moved over by one track.

Run as: openroad -no_init -python -exit tests/cases/trunk/trunk_shifted.py ROUTED.odb FAULTY.odb
The trunk comparison of the copy against its source must fail on that net alone.
"""

import sys

import odb

TRUNK_RULE = "trunk"
TRUNK_LAYERS = ("Metal4", "Metal5")
RECT_OPCODE = 14
OPCODE_MASK = 0x1F

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

trunk_nets = sorted((net for net in block.getNets()
                     if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == TRUNK_RULE
                     and net.getWire() is not None), key=lambda net: net.getName())
if not trunk_nets:
    sys.exit("trunk_shifted: no routed net carries the trunk rule")


def patch_offsets(wire):
    """Offsets of each patch, in the order they are stored.

    The Python decoder returns a patch without its offsets, so we read them from the
    wire's raw data: a patch opcode and the three operands that follow it.
    """
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            offsets.append(tuple(wire.getData(index + step) for step in range(4)))
    return offsets


def read_wire(wire):
    """The wire as a list of encoder steps, junctions by their old ids.

    A branch is stored as its junction, its rule and a first point on the junction
    itself, and the encoder writes all three from newPath, so they are kept as one step.
    The rule repeated every 16 points is written by the encoder too and is skipped.
    """
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    patches = iter(patch_offsets(wire))
    items = []
    layer = None
    opening = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return items
        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
            opening = {"kind": "path", "layer": layer, "type": decoder.getWireType(), "rule": None}
            items.append(opening)
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer()
            opening = {"kind": "junction", "layer": layer, "type": decoder.getWireType(), "rule": None,
                       "junction": decoder.getJunctionValue(), "extension": None, "open": True}
            items.append(opening)
        elif opcode in (odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            sys.exit("trunk_shifted: shorts and virtual wires are not copied")
        elif opcode == odb.dbWireDecoder.RULE:
            if items and items[-1] is opening:
                opening["rule"] = decoder.getRule()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()[:2]
                extension = None
            else:
                x, y, extension = decoder.getPoint_ext()[:3]
            if items and items[-1] is opening and opening.get("open"):
                opening["extension"] = extension
                opening["open"] = False
                opening["id"] = decoder.getJunctionId()
                continue
            items.append({"kind": "point", "layer": layer, "x": x, "y": y, "extension": extension,
                          "id": decoder.getJunctionId()})
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getRoutingLevel() <= bottom.getRoutingLevel() else bottom
            items.append({"kind": "via" if opcode == odb.dbWireDecoder.VIA else "tech_via", "via": via,
                          "id": decoder.getJunctionId()})
        elif opcode == odb.dbWireDecoder.RECT:
            items.append({"kind": "rect", "offsets": next(patches)})
        elif opcode == odb.dbWireDecoder.ITERM:
            items.append({"kind": "iterm", "term": decoder.getITerm()})
        elif opcode == odb.dbWireDecoder.BTERM:
            items.append({"kind": "bterm", "term": decoder.getBTerm()})


def write_wire(wire, items):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for item in items:
        kind = item["kind"]
        if kind == "path":
            if item["rule"] is not None:
                encoder.newPath(item["layer"], item["type"], item["rule"])
            else:
                encoder.newPath(item["layer"], item["type"])
        elif kind == "junction":
            arguments = [junctions[item["junction"]]]
            if item["extension"] is not None:
                arguments.append(item["extension"])
            arguments.append(item["type"])
            if item["rule"] is not None:
                arguments.append(item["rule"])
            opened = encoder.newPathExt if item["extension"] is not None else encoder.newPath
            opened(*arguments)
            if "id" in item:
                junctions[item["id"]] = junctions[item["junction"]]
        elif kind == "point":
            if item["extension"] is None:
                new_id = encoder.addPoint(item["x"], item["y"])
            else:
                new_id = encoder.addPoint(item["x"], item["y"], item["extension"])
            if "id" in item:
                junctions[item["id"]] = new_id
        elif kind == "via":
            junctions[item["id"]] = encoder.addVia(item["via"])
        elif kind == "tech_via":
            junctions[item["id"]] = encoder.addTechVia(item["via"])
        elif kind == "rect":
            encoder.addRect(*item["offsets"])
        elif kind == "iterm":
            encoder.addITerm(item["term"])
        elif kind == "bterm":
            encoder.addBTerm(item["term"])
    encoder.end()


def trunk_run(items):
    """The first Metal4 or Metal5 run of four pitches or more: its end's index and its start."""
    point = None
    for index, item in enumerate(items):
        if item["kind"] in ("path", "junction"):
            point = None
        elif item["kind"] == "point":
            layer = item["layer"]
            if point is not None and layer.getName() in TRUNK_LAYERS:
                length = abs(item["x"] - point[0]) + abs(item["y"] - point[1])
                if length >= 4 * layer.getPitch():
                    return index, point
            point = (item["x"], item["y"])
    return None, None


# The first trunk net, by name, with a long enough run on Metal4 or Metal5
for net in trunk_nets:
    items = read_wire(net.getWire())
    index, start = trunk_run(items)
    if index is not None:
        break
else:
    sys.exit("trunk_shifted: no trunk net has a Metal4 or Metal5 run of four pitches")

# The run moves one pitch across, with a jog at each end so the wire stays connected
end = items[index]
pitch = end["layer"].getPitch()
step_x, step_y = (0, pitch) if start[1] == end["y"] else (pitch, 0)
jogs = [{"kind": "point", "layer": end["layer"], "x": x + step_x, "y": y + step_y, "extension": None}
        for x, y in (start, (end["x"], end["y"]))]
items[index:index] = jogs
write_wire(net.getWire(), items)

print(f"trunk_shifted: moved a {end['layer'].getName()} run of {net.getName()} by {pitch / dbu:.3f} um")
print(f"segment ({start[0] / dbu:.3f}, {start[1] / dbu:.3f}) to ({end['x'] / dbu:.3f}, {end['y'] / dbu:.3f})")
print(f"net {net.getName()}")
odb.write_db(database, target)
