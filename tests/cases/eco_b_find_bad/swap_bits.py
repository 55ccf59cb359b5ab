import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()

# The flops of request counter bits 0 and 1 trade names, so each drives the
# logic of the other bit
flop = re.compile(r"\\u_egress\.u_credits\.held\[0\]\[([01])\](\S*)")
found = {match.group(1) for match in flop.finditer(text)}
if found != {"0", "1"}:
    raise SystemExit("swap_bits: the flops of held[0][0] and held[0][1] are not both in the netlist")
text = flop.sub(lambda match: f"\\u_egress.u_credits.held[0][{1 - int(match.group(1))}]{match.group(2)}", text)
open(args.out, "w").write(text)
print("swap_bits: held[0][0] and held[0][1] swapped")
