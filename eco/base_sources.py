# Release 2.0's RTL and design description, for the base layout of release 2.1's ECO
#
# rtl/ holds release 2.1. A copy of it with eco/rtl_2_0.patch applied must equal release
# 2.0's RTL file for file (eco/rtl_2_0.sha256), and the design description points at it.
# Files are rewritten only when their content changes.
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--design", default="design.json")
parser.add_argument("--patch", default="eco/rtl_2_0.patch")
parser.add_argument("--digests", default="eco/rtl_2_0.sha256")
arguments = parser.parse_args()


def write_if_changed(path, data):
    if os.path.isfile(path):
        with open(path, "rb") as existing:
            if existing.read() == data:
                return
    with open(path, "wb") as output:
        output.write(data)


with tempfile.TemporaryDirectory() as scratch:
    shutil.copytree("rtl", os.path.join(scratch, "rtl"))
    applied = subprocess.run(["patch", "-s", "-p1", "-d", scratch, "-i", os.path.abspath(arguments.patch)],
                             capture_output=True, text=True)
    if applied.returncode != 0:
        sys.exit(f"base_sources: {arguments.patch} does not apply to rtl/: {applied.stdout}{applied.stderr}")

    expected = {}
    with open(arguments.digests) as listing:
        for line in listing:
            if line.strip() and not line.startswith("#"):
                digest, name = line.split()
                expected[name] = digest
    found = {}
    for name in sorted(os.listdir(os.path.join(scratch, "rtl"))):
        with open(os.path.join(scratch, "rtl", name), "rb") as source:
            found[f"rtl/{name}"] = hashlib.sha256(source.read()).hexdigest()
    if found != expected:
        differing = sorted(name for name in set(found) | set(expected) if found.get(name) != expected.get(name))
        sys.exit(f"base_sources: release 2.0's RTL not given back, {len(differing)} files differ: {differing}")

    os.makedirs(os.path.join(arguments.out, "rtl"), exist_ok=True)
    for name in found:
        with open(os.path.join(scratch, name), "rb") as source:
            write_if_changed(os.path.join(arguments.out, name), source.read())

with open(arguments.design) as listing:
    design = json.load(listing)
design["files"] = [os.path.join(arguments.out, name) if name.startswith("rtl/") else name for name in design["files"]]
write_if_changed(os.path.join(arguments.out, "design.json"), (json.dumps(design, indent=2) + "\n").encode())
print(f"base_sources: release 2.0's RTL in {arguments.out}/rtl, {len(found)} files as committed at release 2.0")
