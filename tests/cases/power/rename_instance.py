"""Faulty copy of sign-off's power table: the first register renamed.

Run as: python3 tests/cases/power/rename_instance.py instances.tsv FAULTY.tsv
power_classes.py must reject the copy, since the new name is not in the database
and the register's own name is missing from the table.
"""

import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    lines = file.readlines()

for index, line in enumerate(lines[1:], start=1):
    fields = line.split("\t")
    if fields[1].startswith("sg13g2_sdfrbpq_"):
        break
else:
    sys.exit(f"rename_instance: no scan flop in {source}")

print(f"instance {fields[0]}")
fields[0] += "_renamed"
lines[index] = "\t".join(fields)
with open(target, "w") as file:
    file.writelines(lines)
