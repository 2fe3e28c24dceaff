#!/usr/bin/env python3
# --------------------------------------------------------------------------
# bank_places.py   Requester-to-bank distances from a placed DEF
# --------------------------------------------------------------------------

import argparse
import re
import sys

from layout_db import read_def

REGISTER = re.compile(r"^(SDF|DFF|ICG)")
GROUPS = [
    ("hub", re.compile(r"^u_xbar\.(?:g_hub\[(\d+)\]\.|hub_valid\[(\d+)\])")),
    ("return", re.compile(r"^u_xbar\.(?:g_ret\[(\d+)\]\.|dr_valid\[(\d+)\])")),
    ("input", re.compile(r"^g_bank\[(\d+)\]\.u_bank\.(?:u_in_req\.|in_valid\$)")),
    ("result", re.compile(r"^g_bank\[(\d+)\]\.u_bank\.(?:u_ret\.|ret_valid\$)")),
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
            index = next(group for group in match.groups() if group is not None)
            points.setdefault((kind, int(index)), []).append(place)
            break


def centre(kind, index):
    places = points.get((kind, index))
    if not places:
        sys.exit(f"bank_places: no placed registers for {kind} {index}")
    return (sum(x for x, y in places) / len(places), sum(y for x, y in places) / len(places))


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


requesters = sorted(index for kind, index in points if kind == "hub")
banks = sorted(index for kind, index in points if kind == "input")
if not banks or not requesters:
    sys.exit("bank_places: no bank input or hub registers placed")

# Manhattan distances between register centroids, the way the wires run
with open(args.out, "w") as out:
    out.write("bank\trequester\trequest_um\treturn_um\n")
    for bank in banks:
        for requester in requesters:
            request = manhattan(centre("hub", requester), centre("input", bank))
            back = manhattan(centre("result", bank), centre("return", requester))
            out.write(f"{bank}\t{requester}\t{request:.1f}\t{back:.1f}\n")
