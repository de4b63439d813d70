# Power by class and by unit, summed from sign-off's table of instance power

import argparse
import collections
import math
import os
import re
import statistics
import sys
import textwrap

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import units

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SHOWN = 5

parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True, help="instances.tsv of sign-off's power step")
parser.add_argument("--db", required=True, help="the database that sign-off judged")
parser.add_argument("--out", required=True)
parser.add_argument("--design", default="design.json", help="for the RTL hierarchy of the units")
arguments = parser.parse_args()


def fail(messages):
    lines = [f"power_classes: FAIL {message}" for message in messages]
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1)


def counted(count, noun):
    return f"{count:,} {noun}" + ("" if count == 1 else "s")


def listed(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


# Power table
power = {}
cell_of = {}
try:
    with open(arguments.table) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail([f"{arguments.table}: header is not {' '.join(COLUMNS)}"])
        for number, line in enumerate(file, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                values = []
            if len(fields) != len(COLUMNS) or len(values) != 4 or not all(map(math.isfinite, values)):
                fail([f"{arguments.table}:{number}: cannot read the line"])
            if fields[0] in power:
                fail([f"{arguments.table}:{number}: {fields[0]} is listed twice"])
            power[fields[0]] = values
            cell_of[fields[0]] = fields[1]
except OSError as error:
    fail([f"cannot read {arguments.table} ({error.strerror})"])
if not power:
    fail([f"{arguments.table} lists no instance"])

# Database
database = odb.dbDatabase.create()
if not os.path.isfile(arguments.db) or odb.read_db(database, arguments.db) is None:
    fail([f"cannot read {arguments.db}"])
block = database.getChip().getBlock()
instances = {}
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    if name in instances:
        fail([f"{name} names two instances once the escapes are removed"])
    instances[name] = inst

# Table against database
problems = []
extra = set(power) - set(instances)
if extra:
    problems.append(f"{counted(len(extra), 'instance')} of the table not in the database: {listed(extra)}")
missing = set(instances) - set(power)
if missing:
    problems.append(f"{counted(len(missing), 'cell')} of the database missing from the table: {listed(missing)}")
other_master = [name for name in set(power) & set(instances) if instances[name].getMaster().getName() != cell_of[name]]
if other_master:
    problems.append(f"{counted(len(other_master), 'instance')} with another cell in the table than in the database: "
                    f"{listed(other_master)}")


# Classes
# A cell is on the clock network when its output drives a net that the database marks as a
# clock, or it is a clock gate, or it is a buffer or inverter with a load on a clock pin.
# Tie cells on the SRAMs' BIST clock pins are not, because they only hold the pin low.
def is_buffer(master):
    return re.match(r"sg13g2_(buf|inv)_", master.getName()) is not None


def is_clock_gate(master):
    return re.match(r"sg13g2_s?lgcp_", master.getName()) is not None


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]


def drives_clock_pin(net):
    return any(iterm.isInputSignal() and iterm.getMTerm().getSigType() == "CLOCK" for iterm in net.getITerms())


# ABC names its cells _N_, and the release 1.2 ECO copied such cells with an eco_ prefix.
# Synthesis buffers are removed at the floorplan, so every other buffer or delay cell was
# placed by the flow (port, scan, tree and SRAM input buffers, repair and hold).
SYNTHESIS_NAME = re.compile(r"^(eco_)?_\d+_$")
STANDARD_CELLS = "sg13g2_stdcell"

CLASSES = ["clock network", "registers", "combinational", "macros"]
SUBCLASSES = {
    "flow buffers": ("combinational", "buffers and delay cells of the flow"),
    "ties": ("combinational", "tie cells and antenna diodes"),
    "filler": ("combinational", "filler"),
}
class_of = {}
subclass_of = {}
clock_kinds = {"buffers and inverters on clock nets": 0, "clock gates": 0, "buffers and inverters on unmarked nets": 0}
unclassified = []
for name, inst in instances.items():
    master = inst.getMaster()
    if master.isBlock():
        if master.getName().startswith("RM_IHPSG13_"):
            class_of[name] = "macros"
        else:
            unclassified.append(f"{name} ({master.getName()}, a block that is not an SRAM)")
        continue
    if master.getLib().getName() != STANDARD_CELLS or not (master.isCore() or master.isFiller()):
        unclassified.append(f"{name} ({master.getName()}, {master.getType()} of {master.getLib().getName()})")
        continue

    outputs = output_nets(inst)
    clock_net = any(net.getSigType() == "CLOCK" for net in outputs)
    if clock_net and not (is_buffer(master) or is_clock_gate(master)):
        unclassified.append(f"{name} ({master.getName()} drives a clock net)")
        continue
    if clock_net or is_clock_gate(master):
        class_of[name] = "clock network"
        clock_kinds["clock gates" if is_clock_gate(master) else "buffers and inverters on clock nets"] += 1
    elif is_buffer(master) and any(drives_clock_pin(net) for net in outputs):
        class_of[name] = "clock network"
        clock_kinds["buffers and inverters on unmarked nets"] += 1
    elif master.isSequential():
        class_of[name] = "registers"
    else:
        class_of[name] = "combinational"
        cell = master.getName()
        if re.match(r"sg13g2_(buf_|dlygate)", cell) and not SYNTHESIS_NAME.match(name):
            subclass_of[name] = "flow buffers"
        elif master.isFiller():
            subclass_of[name] = "filler"
        elif master.getType() == "CORE_ANTENNACELL" or re.match(r"sg13g2_tie(hi|lo)$", cell):
            subclass_of[name] = "ties"
if unclassified:
    problems.append(f"{counted(len(unclassified), 'cell')} that cannot be classified: {listed(unclassified)}")
if problems:
    fail(problems)

# Units as the unit picture attributes them, macros by their path and filler apart
label, lane_index = units.attribute(block, units.Hierarchy(arguments.design))
unit_rows = [unit for unit, _ in units.UNITS] + [units.CLOCK_TREE, "no unit found", "filler"]
unit_of = {}
for name, inst in instances.items():
    if units.is_filler(inst):
        unit_of[name] = "filler"
    elif inst.getMaster().isBlock():
        unit_of[name] = units.unit_of(name.split(".")) or "no unit found"
    else:
        unit_of[name] = label.get(inst.getId()) or "no unit found"


# Sums
def sums(key):
    result = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, values in power.items():
        group = key(name)
        if group is None:
            continue
        result[group][0] += 1
        for index, value in enumerate(values):
            result[group][index + 1] += value
    return result


table_total = math.fsum(values[3] for values in power.values())
by_class = sums(class_of.get)
by_subclass = sums(subclass_of.get)
by_unit = sums(unit_of.get)
by_lane = sums(lambda name: lane_index.get(instances[name].getId()) if unit_of[name] == "lanes" else None)
for sums_of, what in ((by_class, "classes"), (by_unit, "units")):
    summed = math.fsum(row[4] for row in sums_of.values())
    if abs(summed - table_total) > 1e-9 * table_total:
        fail([f"the {what} sum to {summed * 1e3:.6f} mW against the table's {table_total * 1e3:.6f} mW"])

# Report
width = 40


def milliwatts(value):
    # Adding zero turns a rounded -0.000 (tie cells' internal power is slightly negative) into 0.000
    return round(value * 1e3, 3) + 0.0


def row_line(name, row):
    count, internal, switching, leakage, total = row
    share = 100 * total / table_total
    return (f"{name:{width}s}{count:>8,d}{milliwatts(internal):>10.3f}{milliwatts(switching):>11.3f}"
            f"{milliwatts(leakage):>9.3f}{milliwatts(total):>9.3f}{share:>8.1f}")


heading = f"{'':{width}s}{'cells':>8s}{'internal':>10s}{'switching':>11s}{'leakage':>9s}{'total':>9s}{'%':>8s}"
totals = [len(power)] + [math.fsum(values[index] for values in power.values()) for index in range(4)]
leakage_share = 100 * totals[3] / table_total
lines = [
    "Power of acq_engine by class and by unit (generated by flow/power_classes.py)",
    "",
    f"table     {arguments.table}, {len(power):,} instances",
    f"database  {arguments.db}",
    f"design    {arguments.design}",
    "Power in mW at the corner and over the workload of the sign-off run that wrote the table,",
    "percent of the table's total.",
    "",
    "By class",
    heading,
]
for name in CLASSES:
    lines.append(row_line(name, by_class[name]))
    for key, (parent, title) in SUBCLASSES.items():
        if parent == name:
            lines.append(row_line(f"  {title}", by_subclass[key]))
lines += [
    row_line("total", totals),
    f"{'leakage, every class':{width}s}{'':>38s}{milliwatts(totals[3]):>9.3f}{leakage_share:>8.1f}",
    "",
    *textwrap.wrap("The indented rows are part of combinational. The clock network holds every cell that drives a net "
                   "marked as a clock in the database, every clock gate, and every buffer or inverter with a clock pin "
                   "among its loads: " + ", ".join(f"{count:,} {kind}" for kind, count in clock_kinds.items()) + ". "
                   "Registers are the other cells that the database marks as sequential (flops and latches).", 100),
    "",
    "By unit",
    heading,
]
for name in unit_rows:
    lines.append(row_line(name, by_unit[name]))
lines.append(row_line("total", totals))
lines += ["", *textwrap.wrap("Units are attributed as in the unit picture (flow/units.py). The registers unit is u_regs "
                             "with its reset synchroniser, clock gates count to their unit and macros to the unit of "
                             "their path.", 100)]
if by_lane:
    lane_total = {lane: row[4] for lane, row in by_lane.items()}
    low = min(lane_total, key=lane_total.get)
    high = max(lane_total, key=lane_total.get)
    lines += ["", *textwrap.wrap(f"Lanes: the cells with a lane index hold {milliwatts(sum(lane_total.values())):.3f} mW, "
                                 f"{statistics.mean(lane_total.values()) * 1e3:.3f} mW a lane on average over {len(lane_total)} "
                                 f"lanes, from {lane_total[low] * 1e3:.3f} (lane {low}) to {lane_total[high] * 1e3:.3f} mW "
                                 f"(lane {high}).", 100)]
lines += ["", "power_classes: PASS"]
with open(arguments.out, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"power_classes: {table_total * 1e3:.3f} mW in {len(power):,} instances, report {arguments.out}")
print("power_classes: PASS")
