"""Chip-level top around the block, to route to its pins as chip integration would.

Run as: python3 flow/chip_netlist.py --netlist BLOCK.v --top NAME --out CHIP.v
The top is NAME_chip. Each port of module NAME gets a top port of the same name and one
buffer between that port and the block instance u_block.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Chip-level netlist around the block")
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--buffer", default="sg13g2_buf_4")
args = parser.parse_args()

text = open(args.netlist).read()
module = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if module is None:
    sys.exit(f"chip_netlist: no module {args.top} in {args.netlist}")
names = [name.strip() for name in module.group(1).split(",")]
declarations = {}
for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(2), re.M):
    declarations[name] = (direction, msb, lsb)
missing = [name for name in names if name not in declarations]
if not names or missing:
    sys.exit(f"chip_netlist: ports without a declaration: {' '.join(missing) or 'no ports'}")
inout = [name for name in names if declarations[name][0] == "inout"]
if inout:
    sys.exit(f"chip_netlist: no buffer fits the inout ports {' '.join(inout)}")

ports = []
wires = []
buffers = []
connections = []
bits = 0
for name in names:
    direction, msb, lsb = declarations[name]
    width = f"[{msb}:{lsb}] " if msb else ""
    ports.append(f"  {direction} {width}{name};")
    wires.append(f"  wire {width}block_{name};")
    connections.append(f".{name}(block_{name})")
    if msb:
        step = -1 if int(msb) >= int(lsb) else 1
        indices = [f"[{index}]" for index in range(int(msb), int(lsb) + step, step)]
    else:
        indices = [""]
    for index in indices:
        suffix = index.strip("[]")
        instance = f"{'in' if direction == 'input' else 'out'}_{name}{'_' + suffix if suffix else ''}"
        if direction == "input":
            buffers.append(f"  {args.buffer} {instance} (.A({name}{index}), .X(block_{name}{index}));")
        else:
            buffers.append(f"  {args.buffer} {instance} (.A(block_{name}{index}), .X({name}{index}));")
        bits += 1

lines = [f"// {args.top} under a chip-level top, one buffer per pin; written by flow/chip_netlist.py",
         f"module {args.top}_chip ({', '.join(names)});"]
lines += ports + [""] + wires + [""] + buffers + [""]
lines.append(f"  {args.top} u_block ({', '.join(connections)});")
lines.append("endmodule")
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"chip_netlist: {args.out}, {len(names)} ports, {bits} pins, {bits} buffers")
