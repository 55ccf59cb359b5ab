import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="DEF of revision A")
parser.add_argument("--after", required=True, help="DEF of the changed revision")
parser.add_argument("--show", type=int, default=10, help="examples shown of each fault")
args = parser.parse_args()

RECORD = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def components(path):
    """Instance name to master, placement status, location and orientation"""
    text = open(path).read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL eco_cells: no COMPONENTS section in {path}")
    found = {}
    for record in match.group(2).split(";"):
        record = record.strip()
        if not record:
            continue
        parsed = RECORD.match(record)
        if not parsed:
            sys.exit(f"FAIL eco_cells: unparsed component in {path}: {record[:80]}")
        name, master, rest = parsed.groups()
        placement = PLACEMENT.search(rest)
        found[name] = (master, placement.groups() if placement else ("UNPLACED",))
    if len(found) != int(match.group(1)):
        sys.exit(f"FAIL eco_cells: {path} declares {match.group(1)} components and holds {len(found)}")
    return found


before = components(args.before)
after = components(args.after)

faults = {
    "removed": sorted(set(before) - set(after)),
    "added": sorted(set(after) - set(before)),
    "master": sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0]),
    "placement": sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1]),
}

print(f"eco_cells: {len(before)} instances before, {len(after)} after")
for kind, names in faults.items():
    status = "FAIL" if names else "PASS"
    print(f"{status} {kind}: {len(names)} instances")
    for name in names[: args.show]:
        print(f"  {name}: {before.get(name, '-')} -> {after.get(name, '-')}")
failed = any(faults.values())
print("ECO CELLS FAIL" if failed else "ECO CELLS PASS")
sys.exit(1 if failed else 0)
