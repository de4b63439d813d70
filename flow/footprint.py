# Footprint of acq_engine (outline, core, rows, signal pins): recorded from a database, checked against the record

import argparse
import hashlib
import os
import sys
from decimal import Decimal, InvalidOperation
from fractions import Fraction

EDGES = ("west", "north", "east", "south")
SUPPLY_USES = ("POWER", "GROUND")


class Unreadable(Exception):
    pass


class Footprint:
    def __init__(self, source):
        self.source = source
        self.design = None
        self.units = None
        self.die = None
        self.core = None
        self.rows = None
        self.pins = {}
        self.supplies = []


# Numbers
# Coordinates are kept as fractions of a database unit, so that every comparison is exact.
def number(text, where):
    try:
        return Fraction(Decimal(text))
    except (InvalidOperation, ValueError):
        raise Unreadable(f"{where}: '{text}' is not a number")


def plain(value):
    value = Fraction(value)
    if value.denominator == 1:
        return str(value.numerator)
    decimal = Decimal(value.numerator) / Decimal(value.denominator)
    return format(decimal.normalize(), "f")


def microns(value, units):
    return plain(Fraction(value) / units)


def box_text(box, units):
    return "(" + " ".join(microns(value, units) for value in box) + ")"


# Edge, position along it and order on it
def placement(footprint):
    x1, y1, x2, y2 = footprint.die
    found = {}
    for name, pin in footprint.pins.items():
        if not pin["shapes"]:
            found[name] = ("none", None)
            continue
        left = min(shape[1] for shape in pin["shapes"])
        bottom = min(shape[2] for shape in pin["shapes"])
        right = max(shape[3] for shape in pin["shapes"])
        top = max(shape[4] for shape in pin["shapes"])
        edges = [edge for edge, touches in zip(EDGES, (left == x1, top == y2, right == x2, bottom == y1)) if touches]
        if len(edges) != 1:
            found[name] = ("none" if not edges else "+".join(edges), None)
        elif edges[0] in ("west", "east"):
            found[name] = (edges[0], (bottom + top) / 2)
        else:
            found[name] = (edges[0], (left + right) / 2)
    result = {}
    for edge in EDGES:
        along = sorted((position, name) for name, (where, position) in found.items() if where == edge)
        for order, (position, name) in enumerate(along, 1):
            result[name] = (edge, position, order)
    for name, (where, position) in found.items():
        result.setdefault(name, (where, None, None))
    return result


# Database side
def read_database(path, units=None):
    if not os.path.isfile(path):
        raise Unreadable(f"no database {path}")
    import odb

    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise Unreadable(f"cannot read {path}")
    block = database.getChip().getBlock()
    footprint = Footprint(f"database {path}")
    footprint.design = block.getName()
    database_units = block.getDbUnitsPerMicron()
    footprint.units = units or database_units
    scale = Fraction(footprint.units, database_units)

    def box(item):
        return tuple(scale * value for value in (item.xMin(), item.yMin(), item.xMax(), item.yMax()))

    footprint.die = box(block.getDieArea())
    footprint.core = box(block.getCoreArea())
    footprint.rows = []
    for row in block.getRows():
        x, y = row.getOrigin()
        footprint.rows.append((row.getSite().getName(), scale * x, scale * y, row.getOrient(), row.getSiteCount(),
                               scale * row.getSpacing(), row.getDirection()))
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLY_USES:
            footprint.supplies.append(bterm.getName())
            continue
        shapes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                shapes.append((shape.getTechLayer().getName(), *box(shape)))
        footprint.pins[bterm.getName()] = {"direction": bterm.getIoType(), "shapes": sorted(shapes)}
    return footprint


# LEF side
# Only the statements below are read. Any other statement in the macro stops the check,
# because a pin shape we do not understand must not pass unseen.
HEADER_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_KEYWORDS = {"CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"}


def read_lef(path, units):
    if not os.path.isfile(path):
        raise Unreadable(f"no LEF {path}")
    footprint = Footprint(f"LEF {path}")
    footprint.units = units
    macros = []
    state = "top"
    pin = None
    layer = None
    size = None
    for number_of_line, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        where = f"{path}:{number_of_line}"
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if state == "units":
            if keyword == "END" and words[1:2] == ["UNITS"]:
                state = "top"
            continue
        if state == "obs":
            if keyword == "END" and len(words) == 1:
                state = "macro"
            continue
        if state == "top":
            if keyword in HEADER_KEYWORDS:
                continue
            if keyword == "UNITS":
                state = "units"
            elif keyword == "MACRO" and len(words) == 2:
                macros.append(words[1])
                state = "macro"
            elif keyword == "END" and words[1:] == ["LIBRARY"]:
                state = "done"
            else:
                raise Unreadable(f"{where}: unparsed line '{line.strip()}'")
            continue
        if state == "macro":
            if keyword in MACRO_KEYWORDS:
                continue
            if keyword == "FOREIGN" and words[2:4] in ([], [";"], ["0", "0"]):
                continue
            if keyword == "ORIGIN" and words[1:4] == ["0", "0", ";"]:
                continue
            if keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
                size = (number(words[1], where) * units, number(words[3], where) * units)
            elif keyword == "PIN" and len(words) == 2:
                name = words[1]
                if name in footprint.pins:
                    raise Unreadable(f"{where}: pin {name} given twice")
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                footprint.pins[name] = pin
                state = "pin"
            elif keyword == "OBS":
                state = "obs"
            elif keyword == "END" and words[1:] == [macros[-1]]:
                state = "top"
            else:
                raise Unreadable(f"{where}: unparsed line '{line.strip()}'")
            continue
        if state == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword in ("SHAPE", "PORT") or keyword.startswith("ANTENNA"):
                pass
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 6 and layer is not None:
                pin["shapes"].append((layer, *(number(word, where) * units for word in words[1:5])))
            elif keyword == "END" and len(words) == 1:
                layer = None
            elif keyword == "END" and words[1:] == [name]:
                state = "macro"
            else:
                raise Unreadable(f"{where}: unparsed line '{line.strip()}'")
            continue
        raise Unreadable(f"{where}: text after END LIBRARY")
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, expected one")
    if state not in ("top", "done"):
        raise Unreadable(f"{path} ends inside a {state} block")
    if size is None:
        raise Unreadable(f"{path} has no SIZE")
    footprint.design = macros[0]
    footprint.die = (0, 0, size[0], size[1])
    for name in [name for name, pin in footprint.pins.items() if pin["use"] in SUPPLY_USES]:
        footprint.supplies.append(name)
        del footprint.pins[name]
    for pin in footprint.pins.values():
        pin["shapes"].sort()
        del pin["use"]
    return footprint


# Record
def write_record(footprint, arguments):
    units = footprint.units
    where = placement(footprint)
    problems = []
    for name, pin in footprint.pins.items():
        if len(pin["shapes"]) != 1:
            problems.append(f"{name} has {len(pin['shapes'])} shapes")
        elif where[name][1] is None:
            problems.append(f"{name} is not on one edge ({where[name][0]})")
    if problems:
        raise Unreadable("cannot record: " + ", ".join(problems))
    digest = hashlib.sha256(open(arguments.db, "rb").read()).hexdigest()
    database = os.path.basename(arguments.db)
    lines = [
        f"# {footprint.design} footprint of release {arguments.release}: outline, core, rows and signal pins, "
        f"in database units ({units} a micron)",
        f"# generated by flow/footprint.py from {database} of commit {arguments.commit}, do not edit",
        f"# command: openroad -no_init -python -exit flow/footprint.py record --db <build of commit {arguments.commit}>/{database} "
        f"--release {arguments.release} --commit {arguments.commit} --out {arguments.out}",
        f"# {database} sha256 {digest}",
        f"design\t{footprint.design}",
        f"units\t{units}",
        "die\t" + "\t".join(plain(value) for value in footprint.die),
        "core\t" + "\t".join(plain(value) for value in footprint.core),
        f"rows\t{len(footprint.rows)}",
        "# row\tsite\tx\ty\torient\tsites\tspacing\tdirection",
    ]
    for row in sorted(footprint.rows, key=lambda row: (row[2], row[1])):
        lines.append("row\t" + "\t".join(plain(value) if isinstance(value, Fraction) else str(value) for value in row))
    lines.append(f"pins\t{len(footprint.pins)}")
    lines.append("# pin\tname\tdirection\tlayer\tx1\ty1\tx2\ty2\tedge\tposition\torder")
    for name in sorted(footprint.pins, key=lambda name: (EDGES.index(where[name][0]), where[name][2])):
        layer, *box = footprint.pins[name]["shapes"][0]
        edge, position, order = where[name]
        lines.append("\t".join(["pin", name, footprint.pins[name]["direction"], layer, *(plain(value) for value in box),
                                edge, plain(position), str(order)]))
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"footprint: recorded {len(footprint.pins)} pins and {len(footprint.rows)} rows of {arguments.db} in {arguments.out}")


def read_record_line(footprint, counts, stated, fields, where):
    kind = fields[0]
    if kind == "design" and len(fields) == 2:
        footprint.design = fields[1]
    elif kind == "units" and len(fields) == 2:
        footprint.units = int(number(fields[1], where))
    elif kind in ("die", "core") and len(fields) == 5:
        setattr(footprint, kind, tuple(number(field, where) for field in fields[1:]))
    elif kind in ("rows", "pins") and len(fields) == 2:
        counts[kind] = int(fields[1])
    elif kind == "row" and len(fields) == 8:
        site, x, y, orient, sites, spacing, direction = fields[1:]
        footprint.rows = footprint.rows or []
        footprint.rows.append((site, number(x, where), number(y, where), orient, int(sites),
                               number(spacing, where), direction))
    elif kind == "pin" and len(fields) == 11:
        name, direction, layer = fields[1:4]
        box = tuple(number(field, where) for field in fields[4:8])
        footprint.pins[name] = {"direction": direction, "shapes": [(layer, *box)]}
        stated[name] = (fields[8], number(fields[9], where), int(fields[10]))
    else:
        raise ValueError(kind)


def read_record(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no record {path}")
    footprint = Footprint(f"record {path}")
    counts = {}
    stated = {}
    for number_of_line, line in enumerate(open(path), 1):
        where = f"{path}:{number_of_line}"
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        try:
            read_record_line(footprint, counts, stated, fields, where)
        except ValueError:
            raise Unreadable(f"{where}: unparsed line '{line.rstrip()}'")
    if None in (footprint.design, footprint.units, footprint.die, footprint.core, footprint.rows):
        raise Unreadable(f"{path} lacks the design, units, die, core or rows")
    if counts.get("rows") != len(footprint.rows) or counts.get("pins") != len(footprint.pins):
        raise Unreadable(f"{path} states {counts} but lists {len(footprint.rows)} rows and {len(footprint.pins)} pins")
    if placement(footprint) != stated:
        raise Unreadable(f"{path}: edges, positions or orders disagree with the pin shapes")
    return footprint


# Comparison
def compare(record, layout, differences, compare_core):
    units = record.units
    tag = layout.source.split()[0].lower()

    def differ(subject, message):
        differences.append((tag, subject, message))

    if layout.design != record.design:
        differ("design", f"design {layout.design}, record {record.design}")
    if compare_core:
        if layout.die != record.die:
            differ("die", f"die {box_text(layout.die, units)}, record {box_text(record.die, units)}")
        if layout.core != record.core:
            differ("core", f"core {box_text(layout.core, units)}, record {box_text(record.core, units)}")
        remaining = list(record.rows)
        extra = []
        for row in layout.rows:
            if row in remaining:
                remaining.remove(row)
            else:
                extra.append(row)
        for label, rows in (("not in the record", extra), ("missing", remaining)):
            for site, x, y, orient, sites, spacing, direction in rows:
                differ("row", f"row {label}: {site} at ({microns(x, units)}, {microns(y, units)}) um {orient}, "
                       f"{sites} sites at {microns(spacing, units)} um, {direction}")
    else:
        size = (layout.die[2] - layout.die[0], layout.die[3] - layout.die[1])
        expected = (record.die[2] - record.die[0], record.die[3] - record.die[1])
        if size != expected:
            differ("die", f"size {microns(size[0], units)} x {microns(size[1], units)} um, "
                   f"record {microns(expected[0], units)} x {microns(expected[1], units)} um")
        # LEF coordinates count from the macro's lower left corner, the record's from the database origin
        offset = (record.die[0], record.die[1])
        for pin in layout.pins.values():
            pin["shapes"] = sorted((layer, x1 + offset[0], y1 + offset[1], x2 + offset[0], y2 + offset[1])
                                   for layer, x1, y1, x2, y2 in pin["shapes"])
        layout.die = tuple(value + offset[index % 2] for index, value in enumerate(layout.die))

    layout_where = placement(layout)
    record_where = placement(record)
    for name in sorted(set(record.pins) - set(layout.pins)):
        differ(name, f"pin {name}: missing")
    for name in sorted(set(layout.pins) - set(record.pins)):
        differ(name, f"pin {name}: not in the record")
    for name in sorted(set(record.pins) & set(layout.pins)):
        expected = record.pins[name]
        found = layout.pins[name]
        if found["direction"] != expected["direction"]:
            differ(name, f"pin {name}: direction {found['direction']}, record {expected['direction']}")
        if len(found["shapes"]) != 1:
            shapes = ", ".join(f"{shape[0]} {box_text(shape[1:], units)}" for shape in found["shapes"])
            differ(name, f"pin {name}: {len(found['shapes'])} shapes ({shapes}), record 1")
        else:
            layer, *box = found["shapes"][0]
            expected_layer, *expected_box = expected["shapes"][0]
            if layer != expected_layer:
                differ(name, f"pin {name}: layer {layer}, record {expected_layer}")
            if box != expected_box:
                differ(name, f"pin {name}: rect {box_text(box, units)}, record {box_text(expected_box, units)}")
        edge, position, order = layout_where[name]
        expected_edge, expected_position, expected_order = record_where[name]
        if edge != expected_edge:
            differ(name, f"pin {name}: edge {edge}, record {expected_edge}")
        elif position != expected_position:
            differ(name, f"pin {name}: position {microns(position, units)} um on the {edge} edge, "
                   f"record {microns(expected_position, units)} um")
        if edge == expected_edge and order != expected_order:
            differ(name, f"pin {name}: order {order} on the {edge} edge, record {expected_order}")
    return layout


def check(arguments):
    record = read_record(arguments.record)
    layouts = []
    if arguments.lef:
        layouts.append((read_lef(arguments.lef, record.units), False))
    if arguments.db:
        layouts.append((read_database(arguments.db, record.units), True))
    if not layouts:
        raise Unreadable("give a LEF, a database or both")

    print(f"footprint: {record.source}, {len(record.pins)} pins and {len(record.rows)} rows")
    differences = []
    covered = []
    for layout, compare_core in layouts:
        before = len(differences)
        compare(record, layout, differences, compare_core)
        what = "die, core, rows and pins" if compare_core else "size and pins"
        covered.append(f"{what} of the {layout.source.split()[0]}")
        for tag, subject, message in differences[before:]:
            print(f"FAIL {tag} {message}")
        if len(differences) == before:
            print(f"ok   {layout.source}: {what} as recorded ({len(layout.pins)} signal pins)")
        if layout.supplies:
            print(f"note {layout.source}: supply pins {' '.join(sorted(layout.supplies))} are not in the record, not compared")

    if differences:
        pins = sorted({subject for tag, subject, message in differences if subject not in ("design", "die", "core", "row")})
        others = sorted({subject for tag, subject, message in differences if subject in ("design", "die", "core", "row")})
        named = others + ([f"pins {' '.join(pins[:12])}" + (f" and {len(pins) - 12} more" if len(pins) > 12 else "")]
                          if pins else [])
        noun = "difference" if len(differences) == 1 else "differences"
        print(f"footprint: FAIL, {len(differences)} {noun} from {arguments.record}: {', '.join(named)}")
        return 1
    print(f"footprint: PASS, {' and '.join(covered)} as in {arguments.record}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    record = commands.add_parser("record", help="write the record of a database (OpenROAD Python)")
    record.add_argument("--db", required=True)
    record.add_argument("--release", required=True)
    record.add_argument("--commit", required=True)
    record.add_argument("--out", required=True)
    checker = commands.add_parser("check", help="compare a LEF, a database or both with the record")
    checker.add_argument("--record", required=True)
    checker.add_argument("--lef")
    checker.add_argument("--db")
    arguments = parser.parse_args()

    try:
        if arguments.command == "record":
            write_record(read_database(arguments.db), arguments)
            return 0
        return check(arguments)
    except Unreadable as error:
        print(f"footprint: FAIL, cannot check: {error}")
        return 2


sys.exit(main())
