#!/usr/bin/env python3
# --------------------------------------------------------------------------
# equiv.py   Netlist copy for eqcheck, scan outputs taken off
# --------------------------------------------------------------------------

import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(L|R|SL)\s+\S+\s*\(\s*\)\s*;\s*$")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="gaida_dnc")
parser.add_argument("--remove-port", nargs="+", default=[])
args = parser.parse_args()

with open(args.netlist) as netlist:
    lines = netlist.readlines()

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

# Each removed output stays as a wire of the same width, so the cells and
# assigns that drive it are left as they are.
header_start = next((index for index, line in enumerate(lines)
                     if re.match(rf"^\s*module\s+{re.escape(args.top)}\b", line)), None)
if header_start is None:
    sys.exit(f"equiv: no module {args.top} in {args.netlist}")
header_end = header_start
while ");" not in lines[header_end]:
    header_end += 1
header = "".join(lines[header_start:header_end + 1])
opening = header.index("(")
closing = header.rindex(");")
ports = [port.strip() for port in header[opening + 1:closing].split(",")]

removed = 0
for name in args.remove_port:
    if name not in ports:
        sys.exit(f"equiv: {args.top} has no port {name}")
    ports.remove(name)
    declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(name)}\s*;")
    for index in range(header_end + 1, len(lines)):
        if declaration.match(lines[index]):
            lines[index] = declaration.sub(rf"\1wire\2{name};", lines[index])
            removed += 1
            break
    else:
        sys.exit(f"equiv: no output declaration of {name}")

lines[header_start:header_end + 1] = [header[:opening + 1] + ",\n    ".join(ports) + header[closing:]]

# --------------------------------------------------------------------------
# Fill, decap and tap cells
# --------------------------------------------------------------------------

kept = [line for line in lines if not PHYSICAL.match(line)]
dropped = len(lines) - len(kept)

with open(args.out, "w") as out:
    out.writelines(kept)
print(f"equiv: {removed} ports made wires, {dropped} fill, decap and tap cells dropped")
