# Antenna diodes at SRAM inputs as an ECO on the routed database (ECO_INPUT to ECO_OUTPUT)
#
# The router's antenna check reads an SRAM input's gate area from the SRAM's LEF but not
# the metal that the SRAM itself hangs on that gate, so it passes a net that the kit's
# antenna deck fails once the SRAM's own Metal2 is added. Each net into an SRAM input
# whose estimated cumulative ratio up to Metal3 (below) passes ESTIMATE_LIMIT gets one
# sg13g2_antennanp near that SRAM pin. Only the diodes are placed, and only those nets
# and the nets whose lower wires cross a diode are routed again, with every other net
# held as routed. The reason is in doc/specification.rst, Antenna diodes at SRAM inputs.

import os
import re
import sys

sys.path.insert(0, "flow")

import held_wires
from openroad_tcl import strict_tcl
import odb
from openroad import Design, Tech

source = os.environ["ECO_INPUT"]
target = os.environ["ECO_OUTPUT"]
DIODE = "sg13g2_antennanp"
LOWER = ("Metal1", "Metal2", "Metal3")
DIODE_AREA = 0.16  # um2 of diffusion that the kit's antenna deck counts as a diode
# Half the kit's cumulative limit of 200: the estimate below came to 228 where the deck
# found 240 on run 16's worst net, and to about 65 for a tied SRAM pin alone
ESTIMATE_LIMIT = float(os.environ.get("ANTENNA_ECO_LIMIT", "100"))

tech = Tech()
design = Design(tech)
tcl = strict_tcl(design)
tcl(f"set stage_input {source}; source flow/route_load.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
build = os.environ["FLOW_BUILD"]
reports = f"{build}/reports"
stem = os.path.splitext(target)[0]

diode_master = block.getDataBase().findMaster(DIODE)
if diode_master is None:
    raise SystemExit(f"antenna_eco: no master {DIODE}")

# Metal that each SRAM pin carries inside the SRAM up to Metal3, from the kit's LEF
# (ANTENNAPARTIALMETALAREA), which the database does not keep
partial = {}
for lef in os.environ["SRAM_LEFS"].split():
    master = pin = None
    with open(lef) as listing:
        for line in listing:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["ANTENNAPARTIALMETALAREA"] and words[3] in LOWER:
                partial[(master, pin)] = partial.get((master, pin), 0.0) + float(words[1])
if not partial:
    raise SystemExit("antenna_eco: no ANTENNAPARTIALMETALAREA read from the SRAM LEFs")


def gate_area(iterm):
    model = iterm.getMTerm().getDefaultAntennaModel()
    return sum(area for area, layer in model.getGateArea()) if model is not None else 0.0


def area_um2(box):
    return (box[2] - box[0]) * (box[3] - box[1]) / (dbu * dbu)


# Estimate for each SRAM input: the SRAM's own metal over that pin's gate area, plus the
# net's wires on Metal1 to Metal3 over the gate area of every input on the net. The
# driver is not counted as a diode, since it may join the net only above Metal3.
estimates = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getNonDefaultRule() is not None:
        continue
    sram_pins = [iterm for iterm in net.getITerms()
                 if iterm.getInst().getMaster().isBlock() and iterm.isInputSignal()]
    if not sram_pins or any(iterm.getInst().getMaster().getName() == DIODE for iterm in net.getITerms()):
        continue
    gates = sum(gate_area(iterm) for iterm in net.getITerms() if iterm.isInputSignal())
    shapes = held_wires.shapes(net)
    wires = sum(area_um2(box) for via, layer, box, point in shapes if via is None and layer.getName() in LOWER)
    # A net wholly on Metal3 and below is one piece at every layer the deck steps through, so
    # a driver with more than the deck's 0.16 um2 of diffusion protects it from Metal1 on
    higher = any((via is None and layer.getName() not in LOWER)
                 or (via is not None and any(box.getTechLayer().getName() not in LOWER + ("Via1", "Via2")
                                             for box in via.getBoxes()))
                 for via, layer, box, point in shapes)
    diffusion = sum(area for iterm in net.getITerms() if iterm.isOutputSignal()
                    for area, layer in iterm.getMTerm().getDiffArea())
    if not higher and diffusion > DIODE_AREA:
        continue
    for iterm in sram_pins:
        own = gate_area(iterm)
        if own <= 0 or gates <= 0:
            raise SystemExit(f"antenna_eco: no gate area for {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        key = (iterm.getInst().getMaster().getName(), iterm.getMTerm().getName())
        estimate = partial.get(key, 0.0) / own + wires / gates
        estimates.append((estimate, net, iterm))
estimates.sort(key=lambda item: -item[0])
with open(f"{reports}/antenna_eco_estimates.txt", "w") as listing:
    listing.write(f"# estimated cumulative ratio up to Metal3 at each SRAM input, limit {ESTIMATE_LIMIT:.0f}\n")
    for estimate, net, iterm in estimates:
        listing.write(f"{estimate:8.1f}  {net.getName()}  {iterm.getInst().getName()}/{iterm.getMTerm().getName()}\n")

# One diode a net, near the SRAM pin with the highest estimate
targets = []
chosen = set()
for estimate, net, iterm in estimates:
    if estimate <= ESTIMATE_LIMIT or net.getName() in chosen:
        continue
    chosen.add(net.getName())
    box = iterm.getBBox()
    anchor = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    targets.append((net, anchor, f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} at {estimate:.0f}"))
print(f"antenna_eco: {len(estimates)} SRAM inputs, {len(targets)} nets over {ESTIMATE_LIMIT:.0f} take a diode")
if os.environ.get("ANTENNA_ECO_DRY"):
    sys.exit(0)

tcl("remove_fillers")
tcl("global_route -start_incremental")


def clock_net(net):
    return net.getSigType() == "CLOCK" or net.getNonDefaultRule() is not None


# Free spot for each diode: the nearest row position to its pin that no cell takes and
# that no wire on Metal1 to Metal3 or via of another net crosses, so that the diode's pin
# stays reachable and only the nets with a diode are routed again. A spot under a signal wire is
# taken only where no free one lies within SEARCH_UM, and that net is then routed again;
# a spot under a clock wire never is.
SEARCH_UM = 40.0
BUCKET = 20 * dbu
LOWER = {"Metal1", "Metal2", "Metal3"}


def buckets(box):
    x1, y1, x2, y2 = box
    for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
        for by in range(y1 // BUCKET, y2 // BUCKET + 1):
            yield bx, by


cells = {}
for inst in block.getInsts():
    box = inst.getBBox()
    rectangle = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for key in buckets(rectangle):
        cells.setdefault(key, []).append(rectangle)
for blockage in block.getBlockages():
    box = blockage.getBBox()
    rectangle = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for key in buckets(rectangle):
        cells.setdefault(key, []).append(rectangle)

near = set()
for net, anchor, pin in targets:
    x, y = anchor
    reach = int(SEARCH_UM * dbu) + BUCKET
    near.update(buckets((x - reach, y - reach, x + reach, y + reach)))
wires = {}
target_nets = {net.getName() for net, anchor, pin in targets}
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None or net.getName() in target_nets:
        continue
    clock = clock_net(net)
    for via, layer, box, point in held_wires.shapes(net):
        if via is None and layer.getName() not in LOWER:
            continue
        for key in buckets(box):
            if key in near:
                wires.setdefault(key, []).append((box, net.getName(), clock))


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


width = diode_master.getWidth()
height = diode_master.getHeight()
rows = list(block.getRows())
taken = []
placed = []
rerouted = {net.getName(): net for net, anchor, pin in targets}
for index, (net, anchor, pin) in enumerate(sorted(targets, key=lambda item: item[0].getName())):
    tx, ty = anchor
    reach = int(SEARCH_UM * dbu)
    best = None
    for row in rows:
        ox, oy = row.getOrigin()
        if abs(oy - ty) > reach or row.getSite().getHeight() != height:
            continue
        step = row.getSpacing()
        first = max(0, (tx - reach - ox) // step)
        last = min(row.getSiteCount() - width // step, (tx + reach - ox) // step + 1)
        for site in range(first, last + 1):
            x = ox + site * step
            distance = abs(x - tx) + abs(oy - ty)
            if best is not None and distance >= best[0][0]:
                continue
            box = (x, oy, x + width, oy + height)
            if any(overlaps(box, other) for key in buckets(box) for other in cells.get(key, [])):
                continue
            if any(overlaps(box, other) for other in taken):
                continue
            halo = (box[0] - dbu, box[1] - dbu, box[2] + dbu, box[3] + dbu)
            crossing = {(name, clock) for key in buckets(halo) for shape, name, clock in wires.get(key, [])
                        if overlaps(halo, shape)}
            if any(clock for name, clock in crossing):
                continue
            score = (len(crossing) > 0, distance)
            if best is None or score < best[0]:
                best = (score, x, oy, row.getOrient(), crossing)
    if best is None:
        raise SystemExit(f"antenna_eco: no free spot within {SEARCH_UM} um of {pin}")
    score, x, y, orient, crossing = best
    diode = odb.dbInst_create(block, diode_master, f"antenna_eco_{index}")
    diode.setOrient(orient)
    diode.setLocation(x, y)
    diode.setPlacementStatus("PLACED")
    diode.findITerm("A").connect(net)
    taken.append((x, y, x + width, y + height))
    for name, clock in crossing:
        rerouted[name] = block.findNet(name)
    placed.append(score[1] / dbu)
    print(f"antenna_eco: {diode.getName()} on {net.getName()} ({pin}), {score[1] / dbu:.2f} um from the pin, "
          f"{len(crossing)} wires over it")
tcl("check_placement -verbose")
tcl("global_connect")
print(f"antenna_eco: {len(placed)} diodes placed, worst {max(placed):.2f} um from their pin")
clock_rerouted = sorted(name for name, net in rerouted.items() if clock_net(net))
if clock_rerouted:
    raise SystemExit(f"antenna_eco: diodes under clock wires {clock_rerouted[:5]}")
print(f"antenna_eco: {len(rerouted)} nets routed again, {len(targets)} of them with a new diode")
for net in rerouted.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
tcl("global_route -end_incremental")

# Every other routed net held as it is
patches = held_wires.def_patches(f"{build}/{os.path.splitext(source)[0]}.def")
held_guides = f"{build}/{stem}_held_guides.txt"
held = held_wires.hold((net for net in block.getNets() if net.getName() not in rerouted), held_guides, patches)
print(f"antenna_eco: {held} nets held")
drc_report = f"{reports}/antenna_eco_drc.rpt"
tcl(f"detailed_route -output_drc {drc_report} -droute_end_iter 64 -verbose 1")
held_wires.release(block, held_guides)
held_wires.check_routed(block, drc_report)

tcl("filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}")
tcl("global_connect")
tcl("check_placement -verbose")
violations = int(tcl(f"check_antennas -report_file {reports}/antenna_eco_antennas.rpt"))
if violations:
    raise SystemExit(f"antenna_eco: check_antennas finds {violations} nets")

tcl(f"write_db {build}/{stem}.odb")
tcl(f"write_def {build}/{stem}.def")
