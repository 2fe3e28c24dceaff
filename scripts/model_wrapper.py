#!/usr/bin/env python3
# --------------------------------------------------------------------------
# model_wrapper.py   Top module around the block's timing model
# --------------------------------------------------------------------------

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--ports", required=True, help="port list of the elaborated RTL top")
parser.add_argument("--cell", default="gaida_dnc")
parser.add_argument("--top", default="gaida_dnc_model")
parser.add_argument("--out", required=True)
args = parser.parse_args()

ports = []
with open(args.ports) as text:
    for line in text:
        match = re.match(r"^(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)", line.strip())
        if match:
            direction, high, low, name = match.groups()
            ports.append((direction, "" if high == low == "0" else f"[{high}:{low}] ", name))

with open(args.out, "w") as out:
    out.write(f"module {args.top} (\n")
    out.write(",\n".join(f"  {direction} {width}{name}" for direction, width, name in ports))
    out.write("\n);\n")
    out.write(f"  {args.cell} u_block (\n")
    out.write(",\n".join(f"    .{name}({name})" for direction, width, name in ports))
    out.write("\n  );\nendmodule\n")
