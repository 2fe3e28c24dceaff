#!/usr/bin/env python3
# --------------------------------------------------------------------------
# eco_chains.py   Scan chain order after an ECO's new registers
# --------------------------------------------------------------------------

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--order", required=True, help="the released chain order (chain, position, flop)")
parser.add_argument("--edits", required=True, help="the ECO's edits, whose eco_flop lines name the new registers")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# A new register follows the register that it was placed beside
after = {}
for line in open(args.edits):
    match = re.match(r"eco_flop \{(.+?)\} \S+ \{(.+?)\}", line)
    if match:
        after.setdefault(escaped(match.group(2)), []).append(escaped(match.group(1)))

lines = open(args.order).read().splitlines()
chains = {}
for line in lines[1:]:
    chain, position, flop = line.split("\t")
    chains.setdefault(int(chain), []).append(flop)
    chains[int(chain)].extend(after.pop(flop, []))
if after:
    raise SystemExit(f"eco_chains: no chain holds {sorted(after)}")

with open(args.out, "w") as out:
    out.write(lines[0] + "\n")
    for chain in sorted(chains):
        for position, flop in enumerate(chains[chain]):
            out.write(f"{chain}\t{position}\t{flop}\n")
