import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()

# Input B1 of the snoop channel's AO331 goes back to its revision A net
pattern = re.compile(r"(\bAO331x2_ASAP7_75t_R _40029_ \(.*?\.B1\()eco_b_snp_empty(\))", re.S)
text, count = pattern.subn(r"\1_21147_\2", text, count=1)
if count != 1:
    raise SystemExit("undo_snoop: _40029_/B1 is not on eco_b_snp_empty")
open(args.out, "w").write(text)
print("undo_snoop: _40029_/B1 back on _21147_")
