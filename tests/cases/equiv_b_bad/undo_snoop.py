import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--nets", required=True, help="the finder's list of revision B")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def verilog(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


text = open(args.netlist).read()

# Each pin of the snoop channel's term goes back to its revision A net
undone = []
for line in open(args.nets):
    fields = [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]
    if len(fields) < 7 or fields[0] != "move" or not fields[5].startswith("snp_empty"):
        continue
    name, pin, old = fields[1:4]
    pattern = re.compile(r"(\s" + re.escape(verilog(name)) + r"\s*\([^;]*?\." + pin + r"\()eco_b_" + fields[5] + r"(?:_n)?(\))")
    text, count = pattern.subn(lambda match: match.group(1) + verilog(old) + match.group(2), text, count=1)
    if count != 1:
        raise SystemExit(f"undo_snoop: {name}/{pin} is not on the snoop term of revision B")
    undone.append(f"{name}/{pin} back on {old}")
if not undone:
    raise SystemExit(f"undo_snoop: {args.nets} moves no pin to the snoop term")
open(args.out, "w").write(text)
print(f"undo_snoop: {', '.join(undone)}")
