import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()

# One spare NAND moves one site east, and the spare inverter of the same
# cluster takes the next drive strength
moved = re.compile(r"(- spare_45_nand2xp5_0 NAND2xp5_ASAP7_75t_R .*?PLACED \( )(\d+)( \d+ \))")
text, count = moved.subn(lambda match: match.group(1) + str(int(match.group(2)) + 54) + match.group(3), text, count=1)
if count != 1:
    raise SystemExit("edit_def: spare_45_nand2xp5_0 not found")
text, count = re.subn(r"(- spare_45_invx1_0 )INVx1_ASAP7_75t_R", r"\1INVx2_ASAP7_75t_R", text, count=1)
if count != 1:
    raise SystemExit("edit_def: spare_45_invx1_0 not found")
open(args.out, "w").write(text)
print("edit_def: spare_45_nand2xp5_0 moved 0.054 um, spare_45_invx1_0 resized to INVx2")
