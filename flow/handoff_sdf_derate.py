"""Grade derates written into an SDF, for write_timing_model, which sets the SDC's derates aside.

Run as: python3 flow/handoff_sdf_derate.py --sdf IN.sdf --derates FILE --clock-cells FILE --side late|early --out OUT.sdf

The derates file holds the set_timing_derate calls that grade.tcl made, one a line. Cell
delays of the clock network's cells take the -clock factors, every other cell delay the -data
ones, and wire delays the -net_delay ones. With --side late each minimum value takes the
early factor and each maximum the late one; with --side early both take the early factor.

Timing checks are not derated, since the grade derates none. Each hold-type check (HOLD,
REMOVAL) takes its minimum value in both places, though. write_sdf computes the maximum one
from the late slews, and the timer reads that maximum into a hold check once delays come
from an SDF, while the flat netlist's hold check takes the value from the early slews. On
release 2.0's run 15 that left the model's hold at ahb_hready 28.3 ps better than the flat
netlist's (HOLD (negedge D) of u_ahb_slave.state[0] at -0.239 against -0.267 ns).
"""

import argparse
import re
import sys

VALUE = r"-?[\d.]+(?:[eE][-+]?\d+)?"
TRIPLE = re.compile(rf"\(({VALUE})?:({VALUE})?:({VALUE})?\)")
HOLD_CHECK = re.compile(r"^\s*\((HOLD|REMOVAL)\s")


def read_derates(path):
    """Factor by (side, class, kind), with class clock or data and kind cell or net."""
    factors = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words == ["unset"]:
            factors = {}
            continue
        flags = {word for word in words if word.startswith("-")}
        values = [word for word in words if not word.startswith("-")]
        if len(values) != 1 or not flags & {"-early", "-late"} or flags & {"-rise", "-fall"}:
            sys.exit(f"handoff_sdf_derate: cannot read the derate '{line.strip()}'")
        sides = [side for side in ("early", "late") if f"-{side}" in flags]
        classes = [name for name in ("clock", "data") if f"-{name}" in flags] or ["clock", "data"]
        kinds = [kind for kind in ("cell", "net") if f"-{kind}_delay" in flags]
        if not kinds and "-cell_check" not in flags:
            kinds = ["cell", "net"]
        for side in sides:
            for name in classes:
                for kind in kinds:
                    factors[side, name, kind] = float(values[0])
    for side in ("early", "late"):
        for name in ("clock", "data"):
            for kind in ("cell", "net"):
                factors.setdefault((side, name, kind), 1.0)
    return factors


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Grade derates written into an SDF")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--derates", required=True)
    parser.add_argument("--clock-cells", required=True)
    parser.add_argument("--side", choices=["late", "early"], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    factors = read_derates(args.derates)
    clock_cells = {unescape(line.strip()) for line in open(args.clock_cells) if line.strip()}
    maximum_side = "late" if args.side == "late" else "early"

    def scale(line, name, kind):
        def scaled(match):
            low, typical, high = match.groups()
            parts = [f"{float(low) * factors['early', name, kind]:.6g}" if low else "",
                     f"{float(typical) * factors[maximum_side, name, kind]:.6g}" if typical else "",
                     f"{float(high) * factors[maximum_side, name, kind]:.6g}" if high else ""]
            return "(" + ":".join(parts) + ")"
        return TRIPLE.sub(scaled, line)

    instance = None
    def early_check(line):
        def early(match):
            low = match.group(1)
            if low is None:
                sys.exit(f"handoff_sdf_derate: a hold check without a minimum value: '{line.strip()}'")
            return f"({low}:{low}:{low})" if match.group(2) else f"({low}::{low})"
        new, found = TRIPLE.subn(early, line)
        if found != 1:
            sys.exit(f"handoff_sdf_derate: cannot read the hold check '{line.strip()}'")
        return new

    counts = {"cell": 0, "net": 0, "clock cells": 0, "hold checks": 0}
    with open(args.sdf) as sdf, open(args.out, "w") as out:
        for line in sdf:
            match = re.search(r"\(INSTANCE\s*([^)]*)\)", line)
            if match:
                instance = unescape(match.group(1).strip())
                counts["clock cells"] += instance in clock_cells
            if "(IOPATH" in line:
                line = scale(line, "clock" if instance in clock_cells else "data", "cell")
                counts["cell"] += 1
            elif "(INTERCONNECT" in line:
                source = unescape(line.split()[1])
                driver = source.rsplit("/", 1)[0] if "/" in source else ""
                line = scale(line, "clock" if driver in clock_cells else "data", "net")
                counts["net"] += 1
            elif HOLD_CHECK.match(line):
                line = early_check(line)
                counts["hold checks"] += 1
            out.write(line)
    if counts["cell"] == 0 or counts["net"] == 0 or counts["hold checks"] == 0:
        sys.exit(f"handoff_sdf_derate: no IOPATH, INTERCONNECT or hold check line in {args.sdf}")
    if clock_cells and counts["clock cells"] == 0:
        sys.exit(f"handoff_sdf_derate: no clock cell of {args.clock_cells} found in {args.sdf}")
    print(f"handoff_sdf_derate: {args.out}, {args.side} side, {counts['cell']} cell and {counts['net']} wire delays, "
          f"{counts['clock cells']} clock cells, {counts['hold checks']} hold checks at their minimum, factors "
          + " ".join(f"{side}/{name}/{kind} {value:g}" for (side, name, kind), value in sorted(factors.items())))


main()
