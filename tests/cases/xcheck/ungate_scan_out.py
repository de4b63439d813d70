# Copy of a final netlist with every scan_out gate held open, as if test_mode were high
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
gate = re.compile(r"(sg13g2_and2_\d+\s+scan_out_gate_\d+\s*\(.*?\.B\()([^)]*)(\))", re.S)
text, count = gate.subn(r"\g<1>1'b1\g<3>", text)
if count != 10:
    sys.exit(f"ungate_scan_out: found {count} scan_out gates in {source}, not 10")
open(target, "w").write(text)
print("ungate_scan_out: input B of the ten scan_out gates tied high")
