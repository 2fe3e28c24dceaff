#!/usr/bin/env python3
# --------------------------------------------------------------------------
# spare_plan.py   Places and contents of the spare cell clusters
# --------------------------------------------------------------------------

# Reads the globally placed DEF and the floorplan's plan, and writes the
# spare clusters that flow/v2/spares.tcl creates: one line a cell, with
# its cluster, master and place.
#
# The clusters stand on a diamond lattice of Manhattan radius RADIUS, so
# that a row site lies at most RADIUS from a lattice point, and clusters
# are then added at the farthest site until every site is within the
# radius or only sites in the bank channels are left beyond it. The hub
# (the crossbar's cells) and the bank channels take no lattice cluster:
# each bank channel gets small clusters of its own at its tile boundaries,
# two a boundary, a quarter of the channel's width in from each side, away
# from the read-path registers along the macros' pin edges.
#
# The mix of a main cluster follows the cell types of ECO 1: its 168 cone
# gates by function, its slew and hold repair buffers, and a scan flop and
# a clock gate for a new register. A channel cluster holds the parity and
# error gates that the bank's SEC-DED and error logic would take.

import argparse
import json
import math
import re
import sys

import numpy as np

MAIN_KIT = [
    ("INVx1_ASAP7_75t_R", 4), ("AND2x2_ASAP7_75t_R", 3), ("AND3x1_ASAP7_75t_R", 2),
    ("AND4x1_ASAP7_75t_R", 1), ("NOR2x1_ASAP7_75t_R", 1), ("AO21x1_ASAP7_75t_R", 1),
    ("AO32x1_ASAP7_75t_R", 1), ("AO332x1_ASAP7_75t_R", 1), ("OR3x1_ASAP7_75t_R", 1),
    ("AO221x1_ASAP7_75t_R", 1), ("NAND2x1_ASAP7_75t_R", 1), ("XOR2x2_ASAP7_75t_R", 1),
    ("OAI21x1_ASAP7_75t_R", 1), ("BUFx2_ASAP7_75t_R", 1), ("BUFx4f_ASAP7_75t_R", 1),
    ("HB1xp67_ASAP7_75t_R", 1), ("SDFHx1_ASAP7_75t_L", 1), ("ICGx1_ASAP7_75t_L", 1),
]
CHANNEL_KIT = [
    ("INVx1_ASAP7_75t_R", 2), ("AND2x2_ASAP7_75t_R", 1), ("NAND2x1_ASAP7_75t_R", 1),
    ("NOR2x1_ASAP7_75t_R", 1), ("AO21x1_ASAP7_75t_R", 1), ("XOR2x2_ASAP7_75t_R", 2),
    ("BUFx2_ASAP7_75t_R", 1), ("SDFHx1_ASAP7_75t_L", 1),
]
TIE = "TIELOx1_ASAP7_75t_R"
TIE_FANOUT = 16

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--plan", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--radius", type=float, default=28.0)
parser.add_argument("--hub", default="u_xbar.", help="instance prefix of the hub's cells")
parser.add_argument("--hub-margin", type=float, default=2.0)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

sizes, inputs = {}, {}
for path in args.lef:
    text = open(path).read()
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = macro.group(1), macro.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        inputs[name] = [pin.group(1) for pin in re.finditer(r"PIN (\S+)\s+DIRECTION INPUT", body)]
for master, _ in MAIN_KIT + CHANNEL_KIT + [(TIE, 1)]:
    if master not in sizes:
        sys.exit(f"spare_plan: no LEF size for {master}")

plan = json.load(open(args.plan))
text = open(args.def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

rows = []
for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
    x, y, count, step = (int(value) for value in row.groups())
    rows.append((x / dbu, y / dbu, count * step / dbu))

hub = []
cell_area = 0.0
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for comp in re.finditer(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", section, re.M):
    name, master = comp.group(1), comp.group(2)
    if master in sizes and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
        cell_area += sizes[master][0] * sizes[master][1]
    if name.replace("\\", "").startswith(args.hub):
        hub.append((int(comp.group(3)) / dbu, int(comp.group(4)) / dbu))
if not hub:
    sys.exit(f"spare_plan: no cell named {args.hub}*")

macros = [m["box"] for m in plan["macros"]]
halo = plan["halo"]
channels = [r for r in plan["regions"] if r["name"].startswith("bank")]

hub_xy = np.array(hub)
hub_box = [float(np.percentile(hub_xy[:, 0], 5)) - args.hub_margin, float(np.percentile(hub_xy[:, 1], 5)) - args.hub_margin,
           float(np.percentile(hub_xy[:, 0], 95)) + args.hub_margin, float(np.percentile(hub_xy[:, 1], 95)) + args.hub_margin]


def inside(box, x, y, grow=0.0):
    return box[0] - grow <= x <= box[2] + grow and box[1] - grow <= y <= box[3] + grow


# Row sites on a 1 um pitch, outside the macros and their halos
sites = []
for x0, y0, width in rows:
    y = y0 + plan["row"] / 2
    for x in np.arange(x0 + 0.5, x0 + width, 1.0):
        if not any(inside(box, x, y, halo) for box in macros):
            sites.append((x, y))
sites = np.array(sites)


def region_of(x, y):
    for channel in channels:
        if inside(channel["box"], x, y):
            return channel["name"]
    if inside(hub_box, x, y):
        return "hub"
    for region in plan["regions"]:
        if inside(region["box"], x, y):
            return region["name"]
    return "core"


site_region = np.array([region_of(x, y) for x, y in sites])
in_channel = np.array([name.startswith("bank") for name in site_region])
free = ~in_channel & (site_region != "hub")

# --------------------------------------------------------------------------
# Clusters
# --------------------------------------------------------------------------

clusters = []   # (name, x, y, kind)

# Channel clusters at the tile boundaries, the channel's ends included
columns = {}
for channel in channels:
    x0, y0, x1, y1 = channel["box"]
    columns.setdefault((round(x0, 3), round(x1, 3)), set()).update((round(y0, 3), round(y1, 3)))
for (x0, x1), edges in sorted(columns.items()):
    edges = sorted(edges)
    inset = (x1 - x0) / 4
    for y in edges:
        yy = y + 1.0 if y == edges[0] else y - 1.0 if y == edges[-1] else y
        for side, x in (("w", x0 + inset), ("e", x1 - inset)):
            clusters.append((f"channel_{x0:.0f}_{y:.0f}_{side}", x, yy, "channel"))


def nearest_free(x, y):
    candidates = sites[free]
    index = int(np.argmin(np.abs(candidates[:, 0] - x) + np.abs(candidates[:, 1] - y)))
    return tuple(candidates[index])


core = plan["core"]
radius = args.radius
lattice = []
for i in range(int((core[2] - core[0]) / radius) + 2):
    for j in range(int((core[3] - core[1]) / radius) + 2):
        if (i + j) % 2:
            continue
        x, y = core[0] + i * radius, core[1] + j * radius
        x, y = min(x, core[2] - 1.0), min(y, core[3] - 1.0)
        lattice.append(nearest_free(x, y))
for index, (x, y) in enumerate(sorted(set(lattice), key=lambda p: (p[1], p[0]))):
    clusters.append((f"main_{index}", x, y, "main"))


def distances():
    points = np.array([(c[1], c[2]) for c in clusters])
    return np.min(np.abs(sites[:, None, 0] - points[None, :, 0]) + np.abs(sites[:, None, 1] - points[None, :, 1]), axis=1)


# Where a site outside the channels is still beyond the radius, a cluster
# goes on the free site nearest to it.
added = 0
while True:
    far = distances()
    outside = np.where(~in_channel, far, 0.0)
    worst = int(np.argmax(outside))
    if outside[worst] <= radius:
        break
    x, y = nearest_free(*sites[worst])
    clusters.append((f"main_{len(clusters)}", x, y, "main"))
    added += 1
    if added > 200:
        sys.exit("spare_plan: more than 200 clusters added")
far = distances()

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

lines = []
counts = {}
area = 0.0
for name, x, y, kind in clusters:
    kit = MAIN_KIT if kind == "main" else CHANNEL_KIT
    tied = 0
    cells = []
    for master, count in kit:
        for _ in range(count):
            cells.append(master)
            tied += len([pin for pin in inputs[master] if not (master.startswith("SDF") and pin == "CLK")])
    cells += [TIE] * math.ceil(tied / TIE_FANOUT)
    for index, master in enumerate(cells):
        lines.append(f"spare_{name}_{index}\t{master}\t{name}\t{x:.3f}\t{y:.3f}")
        counts[master] = counts.get(master, 0) + 1
        area += sizes[master][0] * sizes[master][1]

with open(args.out, "w") as out:
    out.write("# Generated by flow/v2/spare_plan.py from the globally placed DEF.\n")
    out.write("# cell\tmaster\tcluster\tx\ty (um, the cluster's centre)\n")
    out.write("\n".join(lines) + "\n")

with open(args.report, "w") as report:
    report.write("Spare clusters, written by flow/v2/spare_plan.py\n\n")
    report.write(f"lattice radius {radius:.1f} um; hub kept clear: {hub_box[0]:.1f} {hub_box[1]:.1f} "
                 f"{hub_box[2]:.1f} {hub_box[3]:.1f} um ({len(hub)} cells of {args.hub}*, 5th to 95th percentile, "
                 f"{args.hub_margin} um margin)\n")
    report.write(f"clusters: {sum(1 for c in clusters if c[3] == 'main')} main "
                 f"({added} added at the farthest sites), {sum(1 for c in clusters if c[3] == 'channel')} in the bank channels\n")
    report.write(f"spare cells: {len(lines)}, {area:.2f} um2, {100 * area / cell_area:.2f}% of the "
                 f"{cell_area:.0f} um2 of standard cells placed\n\n")
    report.write("cells by type\n")
    for master in sorted(counts):
        report.write(f"  {master:<24}{counts[master]:>6}\n")
    report.write("\nfarthest row site from a cluster, by region (Manhattan, um)\n")
    for region in sorted(set(site_region)):
        mask = site_region == region
        worst = int(np.argmax(np.where(mask, far, -1)))
        report.write(f"  {region:<10}{far[worst]:>7.1f}  at {sites[worst][0]:.1f} {sites[worst][1]:.1f}\n")
    report.write("\nclusters\n")
    for name, x, y, kind in clusters:
        report.write(f"  {name:<22}{kind:<9}{x:>8.1f}{y:>8.1f}\n")
print(open(args.report).read().split("\nclusters\n")[0])
