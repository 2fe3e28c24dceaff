#!/usr/bin/env python3
# --------------------------------------------------------------------------
# bank_places.py   Hub-to-bank distances from a placed DEF
# --------------------------------------------------------------------------

import argparse
import re
import sys

from layout_db import read_def

REGISTER = re.compile(r"^(SDF|DFF|ICG)")
GROUPS = [
    ("hub", re.compile(r"^u_xbar\.(g_hub\[\d+\]\.|hub_valid\[)")),
    ("return", re.compile(r"^u_xbar\.(g_ret\[\d+\]\.|dr_valid\[)")),
    ("input", re.compile(r"^g_bank\[(\d+)\]\.u_bank\.(u_in_req\.|in_valid\$)")),
    ("result", re.compile(r"^g_bank\[(\d+)\]\.u_bank\.(u_ret\.|ret_valid\$)")),
]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = read_def(args.layout)

points = {}
for name, master, place in layout.components:
    if place is None or not REGISTER.match(master):
        continue
    for kind, pattern in GROUPS:
        match = pattern.match(name)
        if match:
            key = (kind, int(match.group(1))) if kind in ("input", "result") else (kind, None)
            points.setdefault(key, []).append(place)
            break


def centre(key):
    if key not in points:
        sys.exit(f"bank_places: no placed registers for {key[0]} {'' if key[1] is None else key[1]}")
    places = points[key]
    return (sum(x for x, y in places) / len(places), sum(y for x, y in places) / len(places))


hub = centre(("hub", None))
returns = centre(("return", None))
banks = sorted(key[1] for key in points if key[0] == "input")
if not banks:
    sys.exit("bank_places: no bank input registers placed")

# Manhattan distances between register centroids, the way the wires run
with open(args.out, "w") as out:
    out.write("bank\trequest_um\treturn_um\n")
    for bank in banks:
        input_x, input_y = centre(("input", bank))
        result_x, result_y = centre(("result", bank))
        request = abs(input_x - hub[0]) + abs(input_y - hub[1])
        back = abs(result_x - returns[0]) + abs(result_y - returns[1])
        out.write(f"{bank}\t{request:.1f}\t{back:.1f}\n")
