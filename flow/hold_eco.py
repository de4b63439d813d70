# Timing repair as an ECO on a routed database, one corner a session (ROUTE_CORNER)

import os
import sys

sys.path.insert(0, "flow")

import held_wires
from openroad_tcl import strict_tcl
import odb
from openroad import Design, Tech

source = os.environ["ECO_INPUT"]
target = os.environ["ECO_OUTPUT"]
margin = os.environ.get("ECO_HOLD_MARGIN", "0.05")
setup_margin = os.environ.get("ECO_SETUP_MARGIN", "0.05")

tech = Tech()
design = Design(tech)
tcl = strict_tcl(design)
tcl(f"set stage_input {source}; source flow/route_load.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
build = os.environ["FLOW_BUILD"]
reports = f"{build}/reports"
corner = tcl("set corner")
stem = os.path.splitext(target)[0]

# Parasitics as extracted from the input database in its own timing session
# Extraction here would drop the router's patches, which detailed routing then reads as
# thousands of minimum-area faults.
tcl(f"read_spef {build}/{os.path.splitext(source)[0]}_{corner}.spef")

before = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()}

# Repair with every cell in place
# scan_en stays free, so shift links are repaired too. At the slow corner setup comes
# first: the tree stage's hold repair can put delay cells on a driver's net ahead of a
# long branch (run 15: 1.3 ns on combiner 0's cell register into the detector's squares).
# Buffers stay, because a removed buffer would merge two routed nets. Slew, capacitance
# and fanout come first at the slow corner, with 5% of margin: on the build of commit
# 83813fb an sg13g2_a221oi_1 in the detector drove 161 um of wire to one NAND2 at 1.04 ns
# against the SDC's 1.0 ns, which sign-off's electrical check failed.
tcl("remove_fillers")
tcl("global_route -start_incremental")


def upsize_slew_drivers():
    """Drivers of the pins still over their slew limit on the extracted parasitics, one size up.

    repair_design in this session reads the new nets by wire load and can leave a pin over
    its limit: on run 22 an sg13g2_buf_2 drove 483 um of Metal5 to an SRAM address pin at
    0.608 ns against 0.595 ns, which sign-off's electrical check failed.
    """
    listing = f"{reports}/hold_eco_slew_{corner}.rpt"
    tcl(f"report_check_types -max_slew -violators > {listing}")
    pins = []
    with open(listing) as report:
        for line in report:
            words = line.split()
            if words and words[-1] == "(VIOLATED)":
                pins.append(words[0])
    upsized = {}
    for pin in pins:
        driver = tcl(f"get_full_name [get_pins -of_objects [get_nets -of_objects [get_pins {{{pin}}}]] -filter \"direction == output\"]")
        inst = block.findInst(driver.rsplit("/", 1)[0]) if driver else None
        if inst is None:
            raise SystemExit(f"hold_eco: no cell drives {pin}")
        name = inst.getMaster().getName()
        stem_name, size = name.rsplit("_", 1)
        bigger = [f"{stem_name}_{step}" for step in (2, 4, 8, 16) if size.isdigit() and step > int(size)
                  and block.getDataBase().findMaster(f"{stem_name}_{step}") is not None]
        if not bigger:
            raise SystemExit(f"hold_eco: {pin} over its slew limit and {inst.getName()} ({name}) has no larger size")
        if inst.getName() not in upsized:
            tcl(f"replace_cell {{{inst.getName()}}} {bigger[0]}")
            upsized[inst.getName()] = f"{name} to {bigger[0]}"
    for inst_name, change in upsized.items():
        print(f"hold_eco: {inst_name} {change}, its net over the slew limit")
    print(f"hold_eco: {len(pins)} pins over their slew limit, {len(upsized)} drivers upsized")


if corner == "slow":
    tcl("repair_design -slew_margin 5 -cap_margin 5")
    upsize_slew_drivers()
    tcl(f"repair_timing -setup -setup_margin {setup_margin} -skip_buffer_removal -skip_gate_cloning -max_buffer_percent 1")
tcl(f"repair_timing -hold -hold_margin {margin} -max_buffer_percent 2")

changed = [inst for inst in block.getInsts()
           if before.get(inst.getName()) != inst.getMaster().getName()]
changed_names = {inst.getName() for inst in changed}
print(f"hold_eco: {len(changed)} new or resized cells")

# Only new and resized cells move
locked = []
for inst in block.getInsts():
    if inst.getName() in before and inst.getName() not in changed_names and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
tcl("check_placement -verbose")


if not changed:
    tcl("global_route -end_incremental")
    tcl("filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}")
    tcl("global_connect")
    tcl(f"write_db {build}/{stem}.odb")
    tcl(f"write_def {build}/{stem}.def")
    sys.exit(0)


def clock_net(net):
    return net.getSigType() == "CLOCK" or net.getNonDefaultRule() is not None


# Nets to route again: those of the changed cells, and signal nets whose lower wires cross
# a changed cell, which would leave its pins without access
rerouted = {}
areas = []
for inst in changed:
    box = inst.getBBox()
    areas.append((box.xMin() - dbu, box.yMin() - dbu, box.xMax() + dbu, box.yMax() + dbu))
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            rerouted[net.getName()] = net
lower = {"Metal1", "Metal2", "Metal3"}
if areas:
    for net in block.getNets():
        if net.isSpecial() or net.getName() in rerouted or net.getWire() is None or clock_net(net):
            continue
        for via, layer, box, point in held_wires.shapes(net):
            if via is None and layer.getName() not in lower:
                continue
            x1, y1, x2, y2 = box
            if any(x1 < ax2 and x2 > ax1 and y1 < ay2 and y2 > ay1 for ax1, ay1, ax2, ay2 in areas):
                rerouted[net.getName()] = net
                break
clock_rerouted = sorted(name for name, net in rerouted.items() if clock_net(net))
print(f"hold_eco: {len(rerouted)} nets routed again, {len(clock_rerouted)} of them clock nets {clock_rerouted[:5]}")
for net in rerouted.values():
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
tcl("global_route -end_incremental")

# Every other routed net held as it is
patches = held_wires.def_patches(f"{build}/{os.path.splitext(source)[0]}.def")
held_guides = f"{build}/{stem}_held_guides.txt"
held = held_wires.hold((net for net in block.getNets() if net.getName() not in rerouted), held_guides, patches)
print(f"hold_eco: {held} nets held")
drc_report = f"{reports}/hold_eco_{corner}_drc.rpt"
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
print(f"hold_eco: {rounds} antenna rounds")

tcl("filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}")
tcl("global_connect")
tcl("check_placement -verbose")
tcl(f"check_antennas -report_file {reports}/hold_eco_{corner}_antennas.rpt")

tcl(f"write_db {build}/{stem}.odb")
tcl(f"write_def {build}/{stem}.def")
