#!/usr/bin/env python3
"""Writes a revision B design description from revision A's, with the RTL taken from the patched copy."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="revision A's design description")
parser.add_argument("--rtl", required=True, help="folder that holds the patched copy of rtl/")
parser.add_argument("--define", action="append", default=[], help="a define of the bench in revision B")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def patched(path):
    return f"{args.rtl}/{path}" if path.startswith("rtl/") else path


# RTL AND BENCH FILES
moved = 0
for files in (design["files"], design["bench"]["files"]):
    for index, path in enumerate(files):
        files[index] = patched(path)
        moved += files[index] != path
if moved == 0:
    sys.exit(f"design_b: no RTL file in {args.design}")

# BENCH DEFINES
if args.define:
    design["bench"]["defines"] = design["bench"].get("defines", []) + args.define

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design_b: {args.out}, {moved} RTL files from {args.rtl}")
