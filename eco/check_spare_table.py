# Own check of a metal-only ECO's spare table against the database the spares come from

import argparse
import collections
import os
import re
import sys
import tempfile

import odb

COLUMNS = ("function", "instance", "cell", "cluster", "pins")
SPARE_NAME = re.compile(r"spare_c(\d{3})_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"spare_c(\d{3})_(hi|lo)_\d+$")
TIE_KINDS = ("tiehi", "tielo")
CLUSTER = re.compile(r"c\d{3}$")
PIN = re.compile(r"([A-Za-z][A-Za-z0-9_]*)=(\S+)$")
TIE_FANOUT = 8

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

findings = collections.defaultdict(list)
notes = []


def fail(kind, detail):
    findings[kind].append(detail)


# Table
Row = collections.namedtuple("Row", "line function instance cell cluster pins")
rows = []
try:
    with open(arguments.table, encoding="utf-8") as handle:
        text = handle.read().splitlines()
except (OSError, UnicodeDecodeError) as error:
    fail("unreadable table", f"{arguments.table}: {getattr(error, 'strerror', None) or error}")
    text = None

header = None
for number, line in enumerate(text or [], 1):
    if not line.strip() or line.lstrip().startswith("#"):
        continue
    where = f"line {number}"
    fields = [field.strip() for field in line.split("\t")]
    if header is None:
        header = fields
        missing = [column for column in COLUMNS if column not in fields]
        unknown = [field for field in fields if field not in COLUMNS]
        if missing:
            fail("missing column", f"{where}: the header has no {', '.join(missing)}")
        if unknown or len(set(fields)) != len(fields):
            fail("unparsable line", f"{where}: header {' '.join(fields)}, expected {' '.join(COLUMNS)}")
        continue
    if set(header) != set(COLUMNS) or len(header) != len(COLUMNS):
        continue
    if len(fields) == 1:
        fail("unparsable line", f"{where}: no tab between the fields")
        continue
    if len(fields) > len(header):
        fail("unparsable line", f"{where}: {len(fields)} fields, the header has {len(header)}")
        continue
    values = dict(zip(header, fields))
    empty = [column for column in COLUMNS if not values.get(column)]
    if empty:
        fail("missing column", f"{where}: no {', '.join(empty)}")
        continue

    problems = []
    for column in ("function", "instance", "cell", "cluster"):
        if len(values[column].split()) != 1:
            problems.append(f"{column} '{values[column]}' is not one word")
    if not CLUSTER.match(values["cluster"]):
        problems.append(f"cluster '{values['cluster']}' is not cNNN")
    pins = {}
    for token in values["pins"].split():
        match = PIN.match(token)
        if match is None:
            problems.append(f"'{token}' is not PIN=NET")
        elif match.group(1) in pins:
            problems.append(f"pin {match.group(1)} given twice")
        else:
            pins[match.group(1)] = match.group(2)
    if problems:
        fail("unparsable line", f"{where}: {'; '.join(problems)}")
        continue
    rows.append(Row(number, values["function"], values["instance"], values["cell"], values["cluster"], pins))

if text is not None and header is None:
    fail("missing column", f"{arguments.table} has no header line")
if header is not None and not rows and not findings:
    fail("empty table", f"{arguments.table} names no spare")


# Database
# read_db aborts the whole session on a file that is not a database, so a child process
# reads it first and only a clean read is repeated here.
def readable(path):
    with tempfile.TemporaryFile() as errors:
        child = os.fork()
        if child == 0:
            os.dup2(errors.fileno(), 2)
            probe = odb.dbDatabase.create()
            os._exit(0 if odb.read_db(probe, path) is not None and probe.getChip() is not None else 3)
        _, status = os.waitpid(child, 0)
        if os.WIFEXITED(status) and os.WEXITSTATUS(status) == 0:
            return None
        errors.seek(0)
        reasons = [line.split("what():", 1)[1].strip() for line in errors.read().decode(errors="replace").splitlines()
                   if "what():" in line]
        return reasons[0] if reasons else "no block in the database"


block = None
if not os.path.isfile(arguments.db):
    fail("unreadable database", f"{arguments.db} does not exist")
else:
    reason = readable(arguments.db)
    if reason is not None:
        fail("unreadable database", f"{arguments.db}: {reason}")
    else:
        db = odb.dbDatabase.create()
        odb.read_db(db, arguments.db)
        block = db.getChip().getBlock()


def find_net(name):
    return block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))


def tie_cluster(net):
    """Cluster of the spare tie cell that alone drives the net, or None."""
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or net.getBTerms():
        return None
    match = SPARE_NAME.match(drivers[0].getInst().getName())
    if match is None or match.group(2) not in TIE_KINDS:
        return None
    return match.group(1)


def uses(inst, cluster):
    """Connections that show the instance at work in the database."""
    found = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if iterm.isOutputSignal():
            if net is not None and (net.getBTerms() or any(other.getInst().getName() != inst.getName()
                                                           for other in net.getITerms())):
                found.append(f"{pin} drives {net.getName()}")
        elif net is None:
            found.append(f"{pin} floating")
        elif cluster is None or tie_cluster(net) != cluster:
            found.append(f"{pin} on {net.getName()}")
    return found


# Rows against the database
if block is not None:
    named = collections.defaultdict(list)
    for row in rows:
        named[row.instance].append(row.line)
    for instance, lines in sorted(named.items()):
        if len(lines) > 1:
            fail("instance named twice", f"{instance} on lines {', '.join(map(str, lines))}")

    tie_moves = collections.Counter()
    drivers = collections.defaultdict(list)
    checked = set()
    for row in rows:
        inst = block.findInst(row.instance)
        if inst is None:
            fail("no such instance", f"line {row.line}: {row.instance}")
            continue
        if row.instance in checked:
            continue
        checked.add(row.instance)
        master = inst.getMaster()
        if master.getName() != row.cell:
            fail("cell differs", f"line {row.line}: {row.instance} is {master.getName()}, the table says {row.cell}")

        match = SPARE_NAME.match(row.instance)
        if match is None:
            fail("used elsewhere", f"line {row.line}: {row.instance} is no spare cell, "
                 + ", ".join(uses(inst, None)[:4] or ["with no signal pin"]))
        else:
            if f"c{match.group(1)}" != row.cluster:
                fail("cluster differs", f"line {row.line}: {row.instance} is in c{match.group(1)}, "
                     f"the table says {row.cluster}")
            connections = uses(inst, match.group(1))
            if connections:
                fail("used elsewhere", f"line {row.line}: {row.instance} " + ", ".join(connections))

        outputs = 0
        for pin, name in sorted(row.pins.items()):
            iterm = inst.findITerm(pin)
            if iterm is None:
                fail("no such pin", f"line {row.line}: {master.getName()} has no pin {pin}")
                continue
            if iterm.getSigType() in ("POWER", "GROUND"):
                fail("no such pin", f"line {row.line}: {row.instance}/{pin} is a supply pin")
                continue
            if iterm.isOutputSignal():
                outputs += 1
                drivers[name.replace("\\[", "[").replace("\\]", "]")].append(f"{row.instance}/{pin}")

            # Tie loads once the pin has moved
            old = iterm.getNet()
            if old is not None and old == find_net(name):
                fail("pin not moved", f"line {row.line}: {row.instance}/{pin} is on {name} already")
            if old is not None and old.getName() != name and TIE_NET.match(old.getName()):
                tie_moves[old.getName()] -= 1
            tie = TIE_NET.match(name)
            if tie is not None:
                if match is not None and tie.group(1) != match.group(1):
                    fail("tie of another cluster", f"line {row.line}: {row.instance}/{pin} on {name}")
                if old is None or old.getName() != name:
                    tie_moves[name] += 1

            if find_net(name) is None:
                if name.startswith("spare_"):
                    fail("no such net", f"line {row.line}: {row.instance}/{pin} on {name}")
                elif not name.startswith("eco_"):
                    notes.append(f"net {name} of {row.instance}/{pin} is not in this database")
        if outputs == 0:
            fail("output not connected", f"line {row.line}: {row.instance} drives nothing")

    for name, change in sorted(tie_moves.items()):
        net = find_net(name)
        if net is None:
            continue
        loads = sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) + change
        if loads > TIE_FANOUT:
            fail("tie over fanout", f"{name} would drive {loads} inputs")
        notes.append(f"tie net {name} goes to {loads} loads")
    for name, pins in sorted(drivers.items()):
        if len(pins) > 1:
            fail("net driven twice", f"{name} by {', '.join(pins)}")

# Report
types = collections.Counter(row.cell for row in rows)
clusters = collections.Counter(row.cluster for row in rows)
outside = sum(1 for note in notes if note.startswith("net "))
if findings:
    summary = f"{arguments.table} with {len(rows)} readable row{'s' if len(rows) != 1 else ''}"
else:
    summary = (f"{len(rows)} spares ({', '.join(f'{cell} {count}' for cell, count in sorted(types.items()))}), "
               f"clusters {', '.join(f'{cluster} {count}' for cluster, count in sorted(clusters.items()))}")
    if outside:
        summary += f", {outside} net{'s' if outside > 1 else ''} not in this database"

lines = [f"# Spare table {arguments.table} against {arguments.db}, written by eco/check_spare_table.py", "",
         f"{'line':>4} {'function':<24} {'instance':<24} {'cell':<16} {'cluster':<7} pins"]
lines += [f"{row.line:>4} {row.function:<24} {row.instance:<24} {row.cell:<16} {row.cluster:<7} "
          + " ".join(f"{pin}={net}" for pin, net in sorted(row.pins.items())) for row in rows]
lines += [""] + [f"note: {note}" for note in notes]
for kind, details in sorted(findings.items()):
    lines += [f"FAIL {kind}: {detail}" for detail in details]
with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")

for kind, details in sorted(findings.items()):
    for detail in details[:10]:
        print(f"FAIL {kind}: {detail}")
    if len(details) > 10:
        print(f"FAIL {kind}: {len(details) - 10} more in {arguments.report}")
if findings:
    counts = ", ".join(f"{kind} {len(details)}" for kind, details in sorted(findings.items()))
    print(f"check_spare_table: FAIL, {counts}; {summary}")
    sys.exit(1)
print(f"check_spare_table: PASS, {summary}")
