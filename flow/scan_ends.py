# Scan chain ends against their pins, traced in a placed or routed database
#
# Each chain is followed from its scan_in port through buffers and delay cells to
# the flops' SCD pins, and back from its scan_out port to the last flop's Q. The
# first flop must be the chain's nearest to scan_in and the last its nearest to
# scan_out, synchroniser stages aside, within the distance that placement moves a
# flop after the stitching stage has chosen the ends.

import argparse
import re
import sys

import odb

TOLERANCE_UM = 20.0
CHAINS = 10
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)")

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"scan_ends: FAIL {message}")
    sys.exit(1)


def center(box):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def pin_point(name):
    bterm = block.findBTerm(name)
    if bterm is None or not bterm.getBPins():
        fail(f"no placed pin {name}")
    return center(bterm.getBPins()[0].getBBox())


def distance(point, inst):
    x, y = center(inst.getBBox())
    return abs(x - point[0]) + abs(y - point[1])


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def output_of(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0].getNet() if len(outputs) == 1 else None


# The gate at each scan_out passes the chain while test_mode, through buffers, is high
def is_output_gate(inst):
    if not inst.getMaster().getName().startswith("sg13g2_and2"):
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


def input_of(inst):
    if is_output_gate(inst):
        return inst.findITerm("A").getNet()
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0].getNet() if len(inputs) == 1 else None


# Scan loads of a net, through buffers and delay cells
def scan_loads(net):
    flops, ports, seen, pending = [], [], set(), [net]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal():
                continue
            if is_scan_flop(inst) and iterm.getMTerm().getName() == "SCD":
                flops.append(inst)
            elif PASS_THROUGH.match(inst.getMaster().getName()):
                pending.append(output_of(inst))
            elif is_output_gate(inst) and iterm.getMTerm().getName() == "A":
                pending.append(output_of(inst))
    return flops, ports


def driving_flop(net):
    for _ in range(64):
        if net is None:
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if is_scan_flop(inst):
            return inst
        if not PASS_THROUGH.match(inst.getMaster().getName()) and not is_output_gate(inst):
            return None
        net = input_of(inst)
    return None


# Synchroniser stages: a first stage and the flop its Q feeds on D
def synchroniser_stages(chain):
    names = {inst.getName() for inst in chain}
    stages = set()
    for inst in chain:
        if "stage1" not in inst.getName():
            continue
        stages.add(inst.getName())
        for iterm in inst.findITerm("Q").getNet().getITerms():
            if iterm.getMTerm().getName() == "D" and iterm.getInst().getName() in names:
                stages.add(iterm.getInst().getName())
    return stages


lines = [f"# Scan chain ends of {arguments.db}, written by flow/scan_ends.py; distances in um, Manhattan, "
         f"from the pin's centre to the flop's; tolerance {TOLERANCE_UM:.0f} um",
         f"{'chain':>5} {'flops':>5} {'end':>4} {'flop':<60} {'distance':>9} {'nearest':>9}  verdict"]
failures = 0
for index in range(CHAINS):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None or scan_in.getNet() is None:
        fail(f"no net on scan_in[{index}]")
    flops, _ = scan_loads(scan_in.getNet())
    if len(flops) != 1:
        fail(f"scan_in[{index}] reaches {len(flops)} SCD pins")

    chain = []
    names = set()
    while True:
        flop = flops[0]
        if flop.getName() in names:
            fail(f"chain {index} loops at {flop.getName()}")
        chain.append(flop)
        names.add(flop.getName())
        flops, ports = scan_loads(flop.findITerm("Q").getNet())
        if ports == [f"scan_out[{index}]"] and not flops:
            break
        if len(flops) != 1 or ports:
            fail(f"chain {index} forks or ends after {flop.getName()}: {len(flops)} SCD pins, ports {ports}")

    last = driving_flop(block.findBTerm(f"scan_out[{index}]").getNet())
    if last is None or last.getName() != chain[-1].getName():
        fail(f"scan_out[{index}] is not driven through buffers by the chain's last flop")

    stages = synchroniser_stages(chain)
    candidates = [inst for inst in chain if inst.getName() not in stages]
    for end, flop, pin in (("in", chain[0], f"scan_in[{index}]"), ("out", chain[-1], f"scan_out[{index}]")):
        point = pin_point(pin)
        others = [inst for inst in candidates if inst.getName() != (chain[-1] if end == "in" else chain[0]).getName()]
        best = min(distance(point, inst) for inst in others)
        measured = distance(point, flop)
        verdict = "ok" if flop.getName() not in stages and measured <= best + TOLERANCE_UM else "FAIL"
        failures += verdict == "FAIL"
        lines.append(f"{index:>5} {len(chain):>5} {end:>4} {flop.getName():<60} {measured:>9.1f} {best:>9.1f}  {verdict}")

with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failures:
    fail(f"{failures} chain ends are not the flops nearest their pins")
print(f"scan_ends: {CHAINS} chains, every end the flop nearest its pin")
