"""Clock trunks of two databases compared net by net: rule, wire, pins and sinks.

A trunk is a clock net that drives the input of a clock buffer, inverter, delay cell or
clock gate (as in flow/trunk_report.py), or any net that carries the trunk rule. The
after database must hold the same trunks as the before one, each with the same rule,
driver, pins, cells and wire, down to the last patch.

Run as: openroad -no_init -python -exit eco/trunk_compare.py --before A.odb --after B.odb --report FILE
"""

import argparse
import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow"))
import held_wires

# Same definitions as flow/trunk_report.py, which runs as it is imported
TRUNK_RULE = "trunk"
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate\w*|s?lgcp)_\d+$")
CLOCK_GATE_INPUT = "CLK"
CLOCK_GATE_OUTPUT = "GCLK"
SHOWN = 5

# Wire opcodes whose operand is an object id, from OpenROAD's dbWireOpcode.h
OPCODE_MASK = 0x1F
PATH, RULE, VIA, TECH_VIA, ITERM, BTERM = 0, 3, 7, 8, 9, 10
BLOCK_RULE = 0x80
OPCODE_NAMES = ("path", "short", "junction", "rule", "x", "y", "colinear", "via", "tech via", "iterm",
                "bterm", "operand", "property", "virtual wire", "patch", "nop", "color", "via color")


def fail(message):
    print(f"trunk_compare: FAIL, {message}")
    sys.exit(1)


def clock_ports(sdc_files):
    ports = []
    for path in sdc_files:
        with open(path) as sdc:
            for line in sdc:
                match = re.match(r"\s*create_clock\b.*\[get_ports\s+\{?([\w\[\]]+)\}?\]", line)
                if match:
                    ports.append(match.group(1))
    if not ports:
        fail(f"no create_clock on a port in {' '.join(sdc_files)}")
    return ports


def passes_clock(iterm):
    name = iterm.getInst().getMaster().getName()
    if not iterm.isInputSignal() or CLOCK_CELL.match(name) is None:
        return False
    return "lgcp" not in name or iterm.getMTerm().getName() == CLOCK_GATE_INPUT


def clock_outputs(inst):
    outputs = []
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        if "lgcp" in inst.getMaster().getName() and iterm.getMTerm().getName() != CLOCK_GATE_OUTPUT:
            continue
        outputs.append(iterm.getNet())
    return outputs


def drives_something(net):
    return net is not None and (any(iterm.isInputSignal() for iterm in net.getITerms()) or len(net.getBTerms()) > 0)


def walked_trunks(block, ports):
    """Names of the nets that pass a clock on, walked from the clock ports."""
    trunks = set()
    pending = []
    for name in ports:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            fail(f"clock port {name} is missing or unconnected")
        pending.append(bterm.getNet())
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        next_nets = []
        for iterm in net.getITerms():
            if passes_clock(iterm):
                next_nets.extend(output for output in clock_outputs(iterm.getInst()) if drives_something(output))
        if next_nets:
            trunks.add(net.getName())
            pending.extend(next_nets)
    return trunks


def rule_carriers(block):
    return {net.getName() for net in block.getNets()
            if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == TRUNK_RULE}


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def shapes(net):
    """Wire and via shapes as plain tuples: ("wire", layer, box) and ("via", name, point)."""
    found = []
    for via, layer, box, point in held_wires.shapes(net):
        if via is None:
            found.append(("wire", layer.getName(), box))
        else:
            found.append(("via", via.getName(), point))
    return found


def raw_wire(net):
    """The wire's opcodes and operands in stored order, object ids replaced by names.

    The path iterator leaves out the router's patches and the Python decoder cannot read
    their offsets, so a patch shows only here. Ids are local to a database, so they are
    replaced by names; everything else is kept as stored.
    """
    wire = net.getWire()
    block = net.getBlock()
    tech = block.getDataBase().getTech()
    tokens = []
    for index in range(wire.length()):
        opcode = wire.getOpcode(index)
        operand = wire.getData(index)
        kind = opcode & OPCODE_MASK
        if kind == PATH:
            operand = odb.dbTechLayer_getTechLayer(tech, operand).getName()
        elif kind == RULE:
            rule = odb.dbTechLayerRule_getTechLayerRule(block if opcode & BLOCK_RULE else tech, operand)
            operand = f"{rule.getNonDefaultRule().getName()} {rule.getLayer().getName()}"
        elif kind == VIA:
            operand = odb.dbVia_getVia(block, operand).getName()
        elif kind == TECH_VIA:
            operand = odb.dbTechVia_getTechVia(tech, operand).getName()
        elif kind == ITERM:
            operand = pin_name(odb.dbITerm_getITerm(block, operand))
        elif kind == BTERM:
            operand = "PIN " + odb.dbBTerm_getBTerm(block, operand).getName()
        tokens.append((opcode, operand))
    return tokens


def box_of(term):
    box = term.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def describe(net):
    rule = net.getNonDefaultRule()
    pins = {pin_name(iterm): iterm for iterm in net.getITerms()}
    pins.update({"PIN " + bterm.getName(): bterm for bterm in net.getBTerms()})
    drivers = sorted([pin_name(iterm) for iterm in net.getITerms() if iterm.isOutputSignal()]
                     + ["PIN " + bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"])
    return {
        "rule": rule.getName() if rule is not None else "none",
        "drivers": drivers,
        "pins": set(pins),
        "sinks": {iterm.getInst().getName() for iterm in net.getITerms() if iterm.isInputSignal()},
        "cells": {iterm.getInst().getName(): iterm.getInst().getMaster().getName() for iterm in net.getITerms()},
        "boxes": {name: box_of(term) for name, term in pins.items()},
        "shapes": shapes(net) if net.getWire() is not None else None,
        "raw": raw_wire(net) if net.getWire() is not None else None,
    }


def load(path, ports):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    walked = walked_trunks(block, ports)
    return block, walked, walked | rule_carriers(block)


parser = argparse.ArgumentParser(description="Clock trunks of two databases compared exactly")
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--sdc", nargs="+", default=["constraints/func.sdc"],
                    help="SDC files whose create_clock ports root the trees")
arguments = parser.parse_args()

ports = clock_ports(arguments.sdc)
before_block, before_walked, before_trunks = load(arguments.before, ports)
after_block, after_walked, after_trunks = load(arguments.after, ports)
dbu = before_block.getDbUnitsPerMicron()


def microns(values):
    return ", ".join(f"{value / dbu:.3f}" for value in values)


def shape_text(shape):
    kind, name, where = shape
    if kind == "wire":
        return f"{name} ({microns(where[:2])}) to ({microns(where[2:])})"
    return f"via {name} at ({microns(where)})"


def token_text(token):
    opcode, operand = token
    kind = opcode & OPCODE_MASK
    name = OPCODE_NAMES[kind] if kind < len(OPCODE_NAMES) else "opcode"
    return f"{name} {operand} (opcode 0x{opcode:02x})"


def listed(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return " ".join(names[:SHOWN]) + more


def differences(name):
    before_net = before_block.findNet(name)
    after_net = after_block.findNet(name)
    if before_net is None or after_net is None:
        return [f"net only in the {'after' if before_net is None else 'before'} database"], None
    problems = []
    for side, trunks in (("before", before_trunks), ("after", after_trunks)):
        if name not in trunks:
            problems.append(f"not a trunk in the {side} database")
    before = describe(before_net)
    after = describe(after_net)

    # Rule, driver and pins
    if before["rule"] != after["rule"]:
        problems.append(f"rule {before['rule']} before, {after['rule']} after")
    elif after["rule"] != TRUNK_RULE:
        problems.append(f"rule {after['rule']} in both, not {TRUNK_RULE}")
    if before["drivers"] != after["drivers"]:
        problems.append(f"driver {' '.join(before['drivers']) or 'none'} before, {' '.join(after['drivers']) or 'none'} after")
    for side, gained in (("lost", before["pins"] - after["pins"]), ("gained", after["pins"] - before["pins"])):
        if gained:
            problems.append(f"{side} {len(gained)} pins: {listed(gained)}")
    for side, gained in (("lost", before["sinks"] - after["sinks"]), ("gained", after["sinks"] - before["sinks"])):
        if gained:
            problems.append(f"{side} {len(gained)} sink instances: {listed(gained)}")
    resized = [f"{instance} {before['cells'][instance]} to {after['cells'][instance]}"
               for instance in sorted(before["cells"].keys() & after["cells"].keys())
               if before["cells"][instance] != after["cells"][instance]]
    if resized:
        problems.append(f"{len(resized)} cells changed master: {', '.join(resized[:SHOWN])}")
    moved = [f"{pin} from ({microns(before['boxes'][pin])}) to ({microns(after['boxes'][pin])})"
             for pin in sorted(before["pins"] & after["pins"]) if before["boxes"][pin] != after["boxes"][pin]]
    if moved:
        problems.append(f"{len(moved)} pins moved")
        problems.extend(f"  {text}" for text in moved[:SHOWN])

    # Wire
    for side, view in (("before", before), ("after", after)):
        if view["raw"] is None:
            problems.append(f"no wire {side}")
    if before["raw"] is None or after["raw"] is None:
        return problems, after
    only_before = collections.Counter(before["shapes"]) - collections.Counter(after["shapes"])
    only_after = collections.Counter(after["shapes"]) - collections.Counter(before["shapes"])
    if only_before or only_after:
        problems.append(f"{sum(only_before.values())} of {len(before['shapes'])} shapes only before, "
                        f"{sum(only_after.values())} of {len(after['shapes'])} only after")
        problems.extend(f"  before only: {shape_text(shape)}" for shape in sorted(only_before.elements())[:SHOWN])
        problems.extend(f"  after only: {shape_text(shape)}" for shape in sorted(only_after.elements())[:SHOWN])
    if before["raw"] != after["raw"]:
        index = next((index for index, (old, new) in enumerate(zip(before["raw"], after["raw"])) if old != new),
                     min(len(before["raw"]), len(after["raw"])))
        token = {side: token_text(view["raw"][index]) if index < len(view["raw"]) else "the end"
                 for side, view in (("before", before), ("after", after))}
        problems.append(f"wire data of {len(before['raw'])} and {len(after['raw'])} entries, first difference "
                        f"at entry {index}: {token['before']} before, {token['after']} after")
    return problems, after


names = sorted(before_trunks | after_trunks)
lines = []
failed = []
for name in names:
    problems, after = differences(name)
    if problems:
        failed.append(name)
        lines.append(f"net {name} FAIL")
        lines.extend(f"  {problem}" for problem in problems)
    else:
        lines.append(f"net {name} identical, rule {after['rule']}, {len(after['shapes'])} shapes, "
                     f"{len(after['raw'])} wire entries, {len(after['pins'])} pins")

header = [
    f"before {arguments.before}",
    f"after {arguments.after}",
    f"clock ports {' '.join(ports)} from {' '.join(arguments.sdc)}",
    f"trunk nets before {len(before_trunks)} ({len(before_walked)} walked from the ports), "
    f"after {len(after_trunks)} ({len(after_walked)} walked from the ports)",
    f"trunk nets compared {len(names)}",
    f"trunk nets that differ {len(failed)}",
]
if not names:
    verdict = "trunk_compare: FAIL, no trunk net in either database"
elif failed:
    verdict = f"trunk_compare: FAIL, {len(failed)} of {len(names)} trunk nets differ: {listed(failed)}"
else:
    verdict = f"trunk_compare: PASS, {len(names)} trunk nets identical"
with open(arguments.report, "w") as report:
    report.write("\n".join(header + lines + [verdict]) + "\n")
print("\n".join(header))
print(verdict)
sys.exit(1 if failed or not names else 0)
