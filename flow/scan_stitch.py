# Scan chains of acq_engine, stitched by location after placement

import os
import re
import sys

import odb
import openroad
from openroad import Design, Tech

sys.path.insert(0, "flow")
from openroad_tcl import strict_tcl  # noqa: E402

build = os.environ["FLOW_BUILD"]
reports = f"{build}/reports"
openroad.set_thread_count(8)

tech = Tech()
design = Design(tech)
tcl = strict_tcl(design)
tcl("set stage_input place.odb; source flow/load.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Chains by clock: eight on clk_core, one each on clk_sample and clk_ahb
chain_plan = {"clk_core": range(0, 8), "clk_sample": [8], "clk_ahb": [9]}
buffer_master = design.getDb().findMaster("sg13g2_buf_4")
gate_master = design.getDb().findMaster("sg13g2_and2_1")


def clock_of(flop):
    # Walk back from CLK through clock gates and buffers to the clock port
    net = flop.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        master = driver.getMaster().getName()
        if "lgcp" in master:
            net = driver.findITerm("CLK").getNet()
        elif re.match(r"sg13g2_(buf|inv)_", master):
            net = driver.findITerm("A").getNet()
        else:
            return None
    return None


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Spare flops stay out of the chains
flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith("sg13g2_sdf") and not inst.getName().startswith("spare_")]
groups = {clock: [] for clock in chain_plan}
unclocked = []
for flop in flops:
    clock = clock_of(flop)
    if clock in groups:
        groups[clock].append(flop)
    else:
        unclocked.append(flop.getName())
if unclocked:
    sys.exit(f"scan_stitch: {len(unclocked)} flops reach no clock port, first {unclocked[:5]}")


# Order within a strip
# Each half of a strip is a serpentine of an odd number of sub-rows about 60 um
# high. The south half runs out to the east and the north half back, top row
# first, so that the chain returns towards the scan pins on the west edge.
def serpentine(members, reverse_rows=False):
    if not members:
        return []
    members = sorted(members, key=lambda inst: center(inst)[1], reverse=reverse_rows)
    height = abs(center(members[-1])[1] - center(members[0])[1]) / dbu
    rows = 2 * round(height / 120) + 1
    order = []
    for row in range(rows):
        part = members[row * len(members) // rows:(row + 1) * len(members) // rows]
        part.sort(key=lambda inst: center(inst)[0], reverse=(row % 2) != reverse_rows)
        order.extend(part)
    return order


def out_and_back(members):
    members = sorted(members, key=lambda inst: center(inst)[1])
    half = len(members) // 2
    return serpentine(members[:half]) + serpentine(members[half:], reverse_rows=True)


def split_strips(members, count):
    members = sorted(members, key=lambda inst: center(inst)[1])
    return [members[index * len(members) // count:(index + 1) * len(members) // count] for index in range(count)]


# Synchronisers
# A first stage is shifted straight into its own second stage where both are on the
# chain, and never sits at either end of a chain.
def is_first_stage(inst):
    return "stage1" in inst.getName()


def second_stage(first, members):
    names = {inst.getName() for inst in members}
    loads = first.findITerm("Q").getNet().getITerms()
    for iterm in loads:
        if iterm.getMTerm().getName() == "D" and iterm.getInst().getName() in names and not is_first_stage(iterm.getInst()):
            return iterm.getInst()
    return None


def place_synchronisers(order):
    pairs = {}
    for first in (inst for inst in order if is_first_stage(inst)):
        second = second_stage(first, order)
        if second is not None and second.getName() not in {inst.getName() for inst in pairs.values()}:
            pairs[first.getName()] = second
    paired = {inst.getName() for inst in pairs.values()}
    units = []
    for inst in order:
        if inst.getName() in paired:
            continue
        units.append([inst] + ([pairs[inst.getName()]] if inst.getName() in pairs else []))

    # Neither end of the chain
    for end in (0, -1):
        if any(is_first_stage(inst) for inst in units[end]):
            unit = units.pop(end)
            units.insert(len(units) // 2, unit)
    return [inst for unit in units for inst in unit]


# Chain ends
# Each chain starts at the flop nearest its scan_in pin and ends at the one nearest
# its scan_out pin, so that the port nets stay short. Synchroniser stages are never ends.
def pin_center(name):
    box = block.findBTerm(name).getBPins()[0].getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def nearest(members, pin):
    point = pin_center(pin)
    return min(members, key=lambda inst: (abs(center(inst)[0] - point[0]) + abs(center(inst)[1] - point[1]), inst.getName()))


def synchroniser_stages(members):
    stages = set()
    for inst in (inst for inst in members if is_first_stage(inst)):
        stages.add(inst.getName())
        second = second_stage(inst, members)
        if second is not None:
            stages.add(second.getName())
    return stages


chains = {}
for clock, indices in chain_plan.items():
    strips = split_strips(groups[clock], len(indices))
    for index, strip in zip(indices, strips):
        stages = synchroniser_stages(strip)
        candidates = [inst for inst in strip if inst.getName() not in stages]
        head = nearest(candidates, f"scan_in[{index}]")
        tail = nearest([inst for inst in candidates if inst.getName() != head.getName()], f"scan_out[{index}]")
        middle = [inst for inst in strip if inst.getName() not in (head.getName(), tail.getName())]
        chains[index] = place_synchronisers([head] + out_and_back(middle) + [tail])
        if chains[index][0].getName() != head.getName() or chains[index][-1].getName() != tail.getName():
            sys.exit(f"scan_stitch: chain {index} lost its end flops to the synchroniser order")


# Stitching
def port_location(name):
    box = block.findBTerm(name).getBPins()[0].getBBox()
    core = block.getCoreArea()
    x = min(max((box.xMin() + box.xMax()) // 2, core.xMin()), core.xMax() - buffer_master.getWidth())
    y = min(max((box.yMin() + box.yMax()) // 2, core.yMin()), core.yMax() - buffer_master.getHeight())
    return x, y


def add_cell(master, name, location):
    cell = odb.dbInst_create(block, master, name)
    cell.setLocation(*location)
    cell.setPlacementStatus("PLACED")
    return cell


# Two buffers share test_mode out to the ten scan_out gates, within the fanout limit of 8
test_mode = block.findBTerm("test_mode").getNet()
output_enables = []
for half in range(2):
    enable_buffer = add_cell(buffer_master, f"scan_out_enable_buffer_{half}", port_location("test_mode"))
    enable_buffer.findITerm("A").connect(test_mode)
    output_enables.append(odb.dbNet_create(block, f"scan_out_enable_{half}"))
    enable_buffer.findITerm("X").connect(output_enables[-1])


for index, chain in sorted(chains.items()):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")

    # Input buffer at the pin
    input_buffer = add_cell(buffer_master, f"scan_in_buffer_{index}", port_location(scan_in.getName()))
    input_buffer.findITerm("A").connect(scan_in.getNet())
    previous = odb.dbNet_create(block, f"scan_in_buffered_{index}")
    input_buffer.findITerm("X").connect(previous)

    # Flops: SCD from the previous stage's net
    for flop in chain:
        data = flop.findITerm("SCD")
        data.disconnect()
        data.connect(previous)
        previous = flop.findITerm("Q").getNet()

    # Output: the tie cell goes, and the last flop drives the port through a gate and a buffer.
    # The chain ends are flops without reset, so the gate holds scan_out low while test_mode
    # is low, which keeps the port known after reset in functional use.
    output_net = scan_out.getNet()
    for iterm in list(output_net.getITerms()):
        if iterm.isOutputSignal():
            tie = iterm.getInst()
            if not tie.getMaster().getName().startswith("sg13g2_tie"):
                sys.exit(f"scan_stitch: scan_out[{index}] is driven by {tie.getName()}, not a tie cell")
            odb.dbInst_destroy(tie)
    output_gate = add_cell(gate_master, f"scan_out_gate_{index}", port_location(scan_out.getName()))
    output_gate.findITerm("A").connect(previous)
    output_gate.findITerm("B").connect(output_enables[index // 5])
    gated = odb.dbNet_create(block, f"scan_out_gated_{index}")
    output_gate.findITerm("X").connect(gated)
    output_buffer = add_cell(buffer_master, f"scan_out_buffer_{index}", port_location(scan_out.getName()))
    output_buffer.findITerm("A").connect(gated)
    output_buffer.findITerm("X").connect(output_net)

# Chain lists
os.makedirs(reports, exist_ok=True)
with open(f"{reports}/scan_chains.txt", "w") as listing:
    listing.write("# Scan chains of acq_engine, written by flow/scan_stitch.py: chain, clock, length, then one flop a line from scan_in\n")
    for clock, indices in chain_plan.items():
        for index in indices:
            listing.write(f"chain {index} {clock} {len(chains[index])}\n")
            for flop in chains[index]:
                listing.write(f"  {flop.getName()}\n")
for index, chain in sorted(chains.items()):
    first_stages = [position for position, inst in enumerate(chain) if is_first_stage(inst)]
    clock = next(name for name, indices in chain_plan.items() if index in indices)
    print(f"scan_stitch: chain {index} {clock} {len(chain)} flops, synchroniser first stages at {first_stages}")
    if first_stages and (first_stages[0] == 0 or first_stages[-1] == len(chain) - 1):
        sys.exit(f"scan_stitch: chain {index} ends on a synchroniser's first stage")

# Supplies, long scan wires and legalisation
tcl("global_connect")
tcl("set ::grade_role slow; read_sdc constraints/func.sdc")
tcl("estimate_parasitics -placement")
tcl("repair_design -slew_margin 10 -cap_margin 10")
tcl("detailed_placement")
tcl("optimize_mirroring")
tcl("check_placement -verbose")
tcl("global_connect")

design.writeDb(f"{build}/scan_stitch.odb")
