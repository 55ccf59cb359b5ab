import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--summary", required=True, help="the final stage's summary report")
parser.add_argument("--drc", required=True, help="the router's violation report of the final stage")
parser.add_argument("--corners", default="SS FF")
args = parser.parse_args()

try:
    summary = open(args.summary).read()
    drc = open(args.drc).read()
except OSError as error:
    sys.exit(f"FAIL final_report: could not run: {error}")

results = []

# WORST SLACK
for check in ("setup", "hold"):
    for corner in args.corners.split():
        name = f"{check}_{corner}"
        match = re.search(rf"^{check}\s+{corner}\s+worst\s+(\S+) ps$", summary, re.M)
        if not match:
            results.append(("FAIL", name, f"no line for it in {args.summary}"))
            continue
        try:
            slack = float(match.group(1))
        except ValueError:
            results.append(("FAIL", name, f"unparsed slack '{match.group(1)}'"))
            continue
        results.append(("PASS" if slack >= 0 else "FAIL", name, f"worst slack {slack:.2f} ps"))

# ROUTER VIOLATIONS
violations = len(re.findall(r"violation type", drc))
results.append(("PASS" if violations == 0 else "FAIL", "router", f"{violations} violations"))

for status, name, text in results:
    print(f"{status} {name}: {text}")
failed = any(status == "FAIL" for status, name, text in results)
print("FINAL REPORT FAIL" if failed else "FINAL REPORT PASS")
sys.exit(1 if failed else 0)
