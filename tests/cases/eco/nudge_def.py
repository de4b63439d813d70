# Copy of a DEF with the first routed wire of its NETS section moved by one database unit
import re
import sys

source, target = sys.argv[1:3]
point = re.compile(r"\( (-?\d+) (-?\d+)")
in_nets = False
nudged = None
with open(source) as listing, open(target, "w") as output:
    for line in listing:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if in_nets and nudged is None and "ROUTED" in line:
            match = point.search(line, line.index("ROUTED"))
            if match:
                x = int(match.group(1)) + 1
                line = line[:match.start(1)] + str(x) + line[match.end(1):]
                nudged = line.strip()
        output.write(line)
if nudged is None:
    sys.exit(f"nudge_def: no routed wire in {source}")
print(f"nudged {nudged[:80]}")
