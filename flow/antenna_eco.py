# Antenna diodes at the SRAMs' edges completed on the routed database (ECO_INPUT to ECO_OUTPUT)
#
# The diodes that flow/place_diodes.py put beside each SRAM input and each gate that an
# SRAM output drives can end on another net when the hold ECO buffers a net, and the
# ECO's new cells can bring new covered pins. Each covered pin without a diode within
# flow/diode_rule.py's distance gets one here. Only the new diodes are placed, and only
# their nets and the nets whose lower wires cross a diode are routed again, with every
# other net held as routed. The reason is in flow/README.rst, Antenna diodes at SRAM edges.

import os
import sys

sys.path.insert(0, "flow")

import diode_rule
import held_wires
from openroad_tcl import strict_tcl
import odb
from openroad import Design, Tech

source = os.environ["ECO_INPUT"]
target = os.environ["ECO_OUTPUT"]
DIODE = diode_rule.DIODE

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

rows = diode_rule.audit(block)
diode_rule.write_listing(f"{reports}/antenna_eco_before.txt", rows,
                         "distance from each covered pin to its diode (or tie, for a tied input), after the hold ECO")
left = diode_rule.misses(rows)
targets = []
for iterm, kind, distance in left:
    shown = f"{distance:.1f} um" if distance is not None else "none on the net"
    targets.append((iterm.getNet(), diode_rule.centre(iterm), f"{kind} {diode_rule.pin_name(iterm)}, nearest {shown}"))
print(f"antenna_eco: {len(rows)} covered pins, {len(targets)} without a diode beside them")


def finish(stem):
    tcl(f"write_db {build}/{stem}.odb")
    tcl(f"write_def {build}/{stem}.def")


if not targets:
    finish(stem)
    sys.exit(0)

tcl("remove_fillers")
tcl("global_route -start_incremental")


def clock_net(net):
    return net.getSigType() == "CLOCK" or net.getNonDefaultRule() is not None


# Free spot for each diode: the nearest row position to its pin that no cell takes and
# that no wire on Metal1 to Metal3 or via of another net crosses, so that the diode's pin
# stays reachable and only the nets with a diode are routed again. A spot under a signal
# wire is taken only where no free one lies within SEARCH_UM, and that net is then routed
# again; a spot under a clock wire never is.
SEARCH_UM = 40.0
LOWER = {"Metal1", "Metal2", "Metal3"}
spots = diode_rule.Spots(block, diode_master)
near = set()
for net, anchor, pin in targets:
    x, y = anchor
    reach = int(SEARCH_UM * dbu) + spots.bucket
    near.update(spots.buckets((x - reach, y - reach, x + reach, y + reach)))
wires = {}
target_nets = {net.getName() for net, anchor, pin in targets}
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None or net.getName() in target_nets:
        continue
    clock = clock_net(net)
    for via, layer, box, point in held_wires.shapes(net):
        if via is None and layer.getName() not in LOWER:
            continue
        for key in spots.buckets(box):
            if key in near:
                wires.setdefault(key, []).append((box, net.getName(), clock))


def crossing_score(box):
    halo = (box[0] - dbu, box[1] - dbu, box[2] + dbu, box[3] + dbu)
    crossing = {(name, clock) for key in spots.buckets(halo) for shape, name, clock in wires.get(key, [])
                if spots.overlaps(halo, shape)}
    if any(clock for name, clock in crossing):
        return None
    return (int(len(crossing) > 0), crossing)


placed = []
rerouted = {net.getName(): net for net, anchor, pin in targets}
for index, (net, anchor, pin) in enumerate(targets):
    best = spots.nearest(anchor, SEARCH_UM, crossing_score)
    if best is None:
        raise SystemExit(f"antenna_eco: no free spot within {SEARCH_UM} um of {pin}")
    score, x, y, orient, crossing = best
    diode = odb.dbInst_create(block, diode_master, f"antenna_eco_{index}")
    diode.setOrient(orient)
    diode.setLocation(x, y)
    diode.setPlacementStatus("PLACED")
    diode.findITerm("A").connect(net)
    spots.take((x, y, x + spots.width, y + spots.height))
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
after = diode_rule.audit(block)
diode_rule.write_listing(f"{reports}/antenna_eco_after.txt", after,
                         "distance from each covered pin to its diode (or tie, for a tied input), final database")
if diode_rule.misses(after):
    raise SystemExit(f"antenna_eco: {len(diode_rule.misses(after))} covered pins still without a diode beside them")

tcl(f"write_db {build}/{stem}.odb")
tcl(f"write_def {build}/{stem}.def")
