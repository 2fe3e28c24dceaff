#!/usr/bin/env python3
# --------------------------------------------------------------------------
# tie_pin.py   Netlist copy with one cell input tied to a constant
# --------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--instance", required=True, help="start of the instance name, without escapes")
parser.add_argument("--pin", required=True)
parser.add_argument("--value", choices=["0", "1"], default="0")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.netlist) as netlist:
    text = netlist.read()

matches = list(re.finditer(r"\n\s*\w+\s+\\?" + re.escape(args.instance) + r"\S*\s*\(", text))
if len(matches) != 1:
    sys.exit(f"tie_pin: {len(matches)} instances named {args.instance}... in {args.netlist}")
start = matches[0].start()
end = text.index(";", start)
pattern = r"\." + re.escape(args.pin) + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)"
statement, count = re.subn(pattern, f".{args.pin}(1'b{args.value})", text[start:end])
if count != 1:
    sys.exit(f"tie_pin: {args.instance} has {count} {args.pin} connections")

with open(args.out, "w") as out:
    out.write(text[:start] + statement + text[end:])
print(f"tie_pin: {args.instance}/{args.pin} tied to {args.value}")
