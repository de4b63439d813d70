#!/usr/bin/env python3
"""Write the ECO's design description: the patched copy's design.json with its paths in the copy."""

import argparse
import json
import os

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--source", required=True, help="patched copy of the sources")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(os.path.join(args.source, "design.json")) as listing:
    design = json.load(listing)


def in_copy(path):
    if path.split("/")[0] in ("rtl", "tb"):
        return os.path.join(args.source, path)
    return path


design["files"] = [in_copy(path) for path in design["files"]]
design["bench"]["files"] = [in_copy(path) for path in design["bench"]["files"]]

with open(args.out, "w") as listing:
    json.dump(design, listing, indent=2)
    listing.write("\n")
