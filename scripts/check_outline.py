#!/usr/bin/env python3
# --------------------------------------------------------------------------
# check_outline.py   Utilization, aspect ratio and SLVT share of a DEF
# --------------------------------------------------------------------------

import argparse
import re
import sys

from layout_db import read_def, read_lef_sizes

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(L|R|SL)$")
TAP = re.compile(r"^TAPCELL_ASAP7_75t_(L|R|SL)$")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--utilization", type=float, default=0.62, help="starting value, reported only")
parser.add_argument("--max-aspect", type=float, default=1.2)
parser.add_argument("--max-slvt", type=float, default=0.32)
args = parser.parse_args()

sizes = read_lef_sizes(args.lef)
layout = read_def(args.layout)

# --------------------------------------------------------------------------
# Core from the rows
# --------------------------------------------------------------------------

if not layout.rows:
    sys.exit(f"check_outline: {args.layout} has no rows")
low_x = low_y = float("inf")
high_x = high_y = float("-inf")
for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
    if site not in sizes:
        sys.exit(f"check_outline: site {site} is in no LEF")
    width, height = sizes[site]
    low_x, low_y = min(low_x, x), min(low_y, y)
    high_x = max(high_x, x + (count_x - 1) * step_x + width)
    high_y = max(high_y, y + (count_y - 1) * step_y + height)
core_area = (high_x - low_x) * (high_y - low_y)

# --------------------------------------------------------------------------
# Components
# --------------------------------------------------------------------------

area = {"logic": 0.0, "tap": 0.0, "macro": 0.0}
count = {"logic": 0, "tap": 0, "macro": 0, "fill": 0}
threshold = {"L": 0, "R": 0, "SL": 0}
unknown = set()
for name, master, place in layout.components:
    if master not in sizes:
        unknown.add(master)
        continue
    width, height = sizes[master]
    if PHYSICAL.match(master):
        count["fill"] += 1
        continue
    if TAP.match(master):
        kind = "tap"
    elif THRESHOLD.search(master):
        kind = "logic"
        threshold[THRESHOLD.search(master).group(1)] += 1
    else:
        kind = "macro"
    count[kind] += 1
    area[kind] += width * height
if unknown:
    sys.exit(f"check_outline: masters in no LEF: {' '.join(sorted(unknown))}")
if count["logic"] == 0:
    sys.exit(f"check_outline: {args.layout} places no standard cells")

die_width = layout.die[2] - layout.die[0]
die_height = layout.die[3] - layout.die[1]
aspect = max(die_width, die_height) / min(die_width, die_height)
utilization = (area["logic"] + area["tap"] + area["macro"]) / core_area
slvt = threshold["SL"] / count["logic"]

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

print(f"layout {args.layout}")
print(f"die {die_width:.2f} x {die_height:.2f} um, core {high_x - low_x:.2f} x {high_y - low_y:.2f} um ({core_area:.0f} um2)")
print(f"standard cells {count['logic']} ({area['logic']:.1f} um2), taps {count['tap']} ({area['tap']:.1f} um2), "
      f"macros {count['macro']} ({area['macro']:.1f} um2), fill and decap {count['fill']} (not counted)")
print(f"thresholds LVT {threshold['L']}  RVT {threshold['R']}  SLVT {threshold['SL']}")
print()
print(f"{'figure':<26}{'value':>10}{'limit':>12}  verdict")
rows = [
    ("utilization", f"{utilization:.1%}", f"({args.utilization:.0%} start)", "reported"),
    ("die aspect ratio", f"{aspect:.3f}", f"<= {args.max_aspect:.2f}", "met" if aspect <= args.max_aspect else "MISSED"),
    ("SLVT share of cells", f"{slvt:.1%}", f"<= {args.max_slvt:.0%}", "met" if slvt <= args.max_slvt else "MISSED"),
]
for figure, value, limit, verdict in rows:
    print(f"{figure:<26}{value:>10}{limit:>14}  {verdict}")

missed = [row[0] for row in rows if row[3] == "MISSED"]
if missed:
    print(f"OUTLINE FAIL: {', '.join(missed)}")
    sys.exit(1)
print("OUTLINE PASS")
