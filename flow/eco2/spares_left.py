#!/usr/bin/env python3
# --------------------------------------------------------------------------
# spares_left.py   Spare cells left after an ECO, as RST tables
# --------------------------------------------------------------------------

import argparse
import collections
import re


def short(master):
    return re.sub(r"_ASAP7_75t_(\w+)$", r"_\1", master)


def main():
    parser = argparse.ArgumentParser(description="spare cells left after an ECO")
    parser.add_argument("--spares", required=True, help="the spare plan, spares.tsv")
    parser.add_argument("--used", required=True, help="the ECO's used_spares.tsv")
    parser.add_argument("--run", required=True)
    args = parser.parse_args()

    plan = {}
    for line in open(args.spares):
        if line.startswith("#") or not line.strip():
            continue
        name, master, cluster = line.split("\t")[:3]
        plan[name] = (short(master), cluster)
    used = set()
    for line in open(args.used):
        if line.startswith("#") or not line.strip():
            continue
        used.add(line.split("\t")[0])

    total = collections.Counter(master for master, _ in plan.values() if not master.startswith("TIE"))
    taken = collections.Counter(plan[name][0] for name in used)
    print(f".. Written by flow/eco2/spares_left.py from the spare plan and the used spares of run {args.run}.")
    print()
    rows = [(m, total[m], taken[m], total[m] - taken[m]) for m in sorted(total)]
    width = max(len(r[0]) for r in rows)
    rule = f"{'=' * width}  =====  ====  ====="
    print(rule)
    print(f"{'Type':<{width}}  {'Cells':>5}  {'Used':>4}  {'Left':>5}")
    print(rule)
    for master, cells, use, left in rows:
        print(f"{master:<{width}}  {cells:>5}  {use:>4}  {left:>5}")
    print(f"{'All':<{width}}  {sum(total.values()):>5}  {len(used):>4}  {sum(total.values()) - len(used):>5}")
    print(rule)
    print()
    by_cluster = collections.defaultdict(collections.Counter)
    for name in used:
        by_cluster[plan[name][1]][plan[name][0]] += 1
    print(".. The clusters that the ECO uses, with the gates left of each kit (ties not counted).")
    print()
    lines = []
    for cluster in sorted(by_cluster, key=lambda c: (c.split("_")[0], [int(x) if x.isdigit() else x for x in c.split("_")[1:]])):
        kit = collections.Counter(m for m, c in plan.values() if c == cluster and not m.startswith("TIE"))
        use = by_cluster[cluster]
        left = kit - use
        lines.append((cluster, ", ".join(f"{n} {m}" for m, n in sorted(use.items())),
                      f"{sum(left.values())} of {sum(kit.values())}"))
    widths = [max(len(l[i]) for l in lines + [("Cluster", "Used", "Left")]) for i in range(3)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(("Cluster", "Used", "Left"), widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(v.ljust(w) for v, w in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
