#!/usr/bin/env python3
# --------------------------------------------------------------------------
# break_chain.py   Netlist copy with one scan chain cut
# --------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--order", required=True, help="the flow's chain order (chain, position, flop)")
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

flops = []
with open(args.order) as order:
    order.readline()
    for line in order:
        chain, position, name = line.rstrip("\n").split("\t")
        if int(chain) == args.chain:
            flops.append(name.replace("\\", ""))
if not flops:
    sys.exit(f"break_chain: chain {args.chain} is not in {args.order}")
victim = flops[len(flops) // 2]

# The scan input of the chain's middle flop is tied low, so the second half
# of the chain shifts zeros.
with open(args.netlist) as netlist:
    text = netlist.read()
start = -1
for name in ("\\" + victim + " ", victim + " "):
    match = re.search(r"\n\s*\w+\s+" + re.escape(name) + r"\s*\(", text)
    if match:
        start = match.start()
        break
if start < 0:
    sys.exit(f"break_chain: no instance {victim} in {args.netlist}")
end = text.index(";", start)
statement, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"break_chain: {victim} has {count} SI connections")

with open(args.out, "w") as out:
    out.write(text[:start] + statement + text[end:])
print(f"break_chain: chain {args.chain} cut at {victim}, position {len(flops) // 2} of {len(flops)}")
