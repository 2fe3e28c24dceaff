#!/usr/bin/env python3
# --------------------------------------------------------------------------
# spare_table.py   Spare clusters as a table for the integration notes
# --------------------------------------------------------------------------

import argparse
from collections import Counter, OrderedDict

parser = argparse.ArgumentParser()
parser.add_argument("--spares", required=True, help="the plan of flow/v2/spare_plan.py")
parser.add_argument("--run", required=True)
args = parser.parse_args()

clusters = OrderedDict()
for line in open(args.spares):
    if line.startswith("#") or not line.strip():
        continue
    cell, master, cluster, x, y = line.rstrip("\n").split("\t")
    entry = clusters.setdefault(cluster, {"x": float(x), "y": float(y), "masters": Counter()})
    entry["masters"][master] += 1

kits = OrderedDict()
for name, entry in clusters.items():
    kit = tuple(sorted(entry["masters"].items()))
    kits.setdefault(kit, f"{'main' if name.startswith('main') else 'channel'}")

print(f".. Written by flow/v2/spare_table.py from the spare plan of run {args.run}.")
print()
print("===================  ========  ========  =======  =====")
print("Cluster              x (um)    y (um)    kit      cells")
print("===================  ========  ========  =======  =====")
for name, entry in sorted(clusters.items(), key=lambda item: (item[1]["y"], item[1]["x"])):
    kit = kits[tuple(sorted(entry["masters"].items()))]
    print(f"{name:<19}  {entry['x']:>8.1f}  {entry['y']:>8.1f}  {kit:<7}  {sum(entry['masters'].values()):>5}")
print("===================  ========  ========  =======  =====")
print()
for kit, label in kits.items():
    cells = ", ".join(f"{count} {master.replace('_ASAP7_75t', '')}" for master, count in kit)
    print(f"Kit {label}: {cells}.")
    print()
